// ----------------------------------------------------------------------------
// rpl_control_port.sv
// Register port on ctrl_clk and its crossing to the core
// ----------------------------------------------------------------------------

module rpl_control_port (
   // Register port
   input  logic        ctrl_clk,
   input  logic        ctrl_rst_n,
   input  logic        reg_req,
   output logic        reg_ack,
   input  logic        reg_write,
   input  logic [15:0] reg_addr,
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,

   // Core side
   input  logic        core_clk,
   input  logic        core_rst_n,
   output logic        access_valid,
   output logic        access_write,
   output logic [15:0] access_addr,
   output logic [31:0] access_wdata,
   input  logic        access_done,
   input  logic [31:0] access_rdata
);

   logic cross_request;
   logic cross_ack;

   // ---------------------------------------------------------------------------
   // Port input registers
   // ---------------------------------------------------------------------------

   logic        request_in;
   logic        write_in;
   logic [15:0] addr_in;
   logic [31:0] wdata_in;

   always_ff @(posedge ctrl_clk) begin
      request_in <= reg_req;
      write_in   <= reg_write;
      addr_in    <= reg_addr;
      wdata_in   <= reg_wdata;
   end

   // ---------------------------------------------------------------------------
   // Port handshake
   // ---------------------------------------------------------------------------

   typedef enum logic [1:0] {
      PORT_IDLE,
      PORT_REQUEST,
      PORT_ACK
   } port_state_t;

   port_state_t port_state;
   logic        ack_synced;
   logic        request_late;
   logic        request_low_seen;
   logic        ack_low_seen;
   logic        port_start;
   logic        hold_write;
   logic [15:0] hold_addr;
   logic [31:0] hold_wdata;

   rpl_sync u_ack_sync (
      .clk   (ctrl_clk),
      .rst_n (ctrl_rst_n),
      .d     (cross_ack),
      .q     (ack_synced)
   );

   assign port_start = ctrl_rst_n && (port_state == PORT_IDLE) && request_in && request_low_seen && ack_low_seen;

   // This flag and request_late have no reset, so the flag follows reg_req
   // through a control reset. The internal reset is released two ctrl_clk
   // edges after ctrl_rst_n, and request_late is reg_req two edges late, so
   // the two are compared as of the same edge: a reg_req at 1 at an edge
   // where ctrl_rst_n is asserted clears the flag, and a request held from
   // there is not taken after the reset, whether or not the port had started
   // it. A reg_req at 0 at every such edge leaves the flag set, so a request
   // raised as the reset is released is taken.
   always_ff @(posedge ctrl_clk) begin
      request_late     <= request_in;
      request_low_seen <= !request_in || (request_low_seen && !port_start && !(request_late && !ctrl_rst_n));
   end

   always_ff @(posedge ctrl_clk) begin
      if (!ctrl_rst_n) begin
         port_state    <= PORT_IDLE;
         cross_request <= 1'b0;
         reg_ack       <= 1'b0;
         ack_low_seen  <= 1'b0;
      end else begin
         if (port_start) begin
            ack_low_seen <= 1'b0;
         end else if ((port_state != PORT_REQUEST) && !ack_synced) begin
            ack_low_seen <= 1'b1;
         end
         case (port_state)
            PORT_IDLE : begin
               if (port_start) begin
                  cross_request <= 1'b1;
                  port_state    <= PORT_REQUEST;
               end
            end
            PORT_REQUEST : begin
               if (ack_synced) begin
                  cross_request <= 1'b0;
                  reg_ack       <= 1'b1;
                  port_state    <= PORT_ACK;
               end
            end
            PORT_ACK : begin
               if (!request_in) begin
                  reg_ack    <= 1'b0;
                  port_state <= PORT_IDLE;
               end
            end
            default : begin
               port_state <= PORT_IDLE;
            end
         endcase
      end
   end

   // Hold registers keep their value through a control reset, because the
   // core may still be sampling them.
   always_ff @(posedge ctrl_clk) begin
      if (port_start) begin
         hold_write <= write_in;
         hold_addr  <= addr_in;
         hold_wdata <= wdata_in;
      end
   end

   always_ff @(posedge ctrl_clk) begin
      if (!ctrl_rst_n) begin
         reg_rdata <= '0;
      end else if ((port_state == PORT_REQUEST) && ack_synced) begin
         reg_rdata <= access_rdata;
      end
   end

   // ---------------------------------------------------------------------------
   // Core side of the crossing
   // ---------------------------------------------------------------------------

   typedef enum logic [1:0] {
      CORE_IDLE,
      CORE_BUSY,
      CORE_HOLD
   } core_state_t;

   core_state_t core_state;
   logic        request_synced;
   logic        request_dropped;
   logic        core_start;

   rpl_sync u_request_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (cross_request),
      .q     (request_synced)
   );

   assign core_start = (core_state == CORE_IDLE) && request_synced;

   always_ff @(posedge core_clk) begin
      if (core_start) begin
         access_write <= hold_write;
         access_addr  <= hold_addr;
         access_wdata <= hold_wdata;
      end
   end

   // An access whose request fell before it finished completes without an
   // acknowledge, because the control side was reset and no longer waits.
   always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
         core_state      <= CORE_IDLE;
         access_valid    <= 1'b0;
         cross_ack       <= 1'b0;
         request_dropped <= 1'b0;
      end else begin
         access_valid <= core_start;
         case (core_state)
            CORE_IDLE : begin
               request_dropped <= 1'b0;
               if (core_start) begin
                  core_state <= CORE_BUSY;
               end
            end
            CORE_BUSY : begin
               if (!request_synced) begin
                  request_dropped <= 1'b1;
               end
               if (access_done) begin
                  if (request_synced && !request_dropped) begin
                     cross_ack  <= 1'b1;
                     core_state <= CORE_HOLD;
                  end else begin
                     core_state <= CORE_IDLE;
                  end
               end
            end
            CORE_HOLD : begin
               if (!request_synced) begin
                  cross_ack  <= 1'b0;
                  core_state <= CORE_IDLE;
               end
            end
            default : begin
               core_state <= CORE_IDLE;
            end
         endcase
      end
   end

   // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
   // The checks start at the first reset, because the registers power up in
   // any state and a gate-level run starts them at random.
   logic ctrl_checks_armed;

   initial ctrl_checks_armed = 1'b0;

   always @(posedge ctrl_clk) begin
      if (!ctrl_rst_n) begin
         ctrl_checks_armed <= 1'b1;
      end
   end

   logic core_checks_armed;

   initial core_checks_armed = 1'b0;

   always @(posedge core_clk) begin
      if (!core_rst_n) begin
         core_checks_armed <= 1'b1;
      end
   end

   always_ff @(posedge ctrl_clk) begin
      if (ctrl_rst_n && ctrl_checks_armed) begin
         assert (!(cross_request && (port_state != PORT_REQUEST)));
      end
   end

   always_ff @(posedge core_clk) begin
      if (core_rst_n && core_checks_armed) begin
         assert (!(cross_ack && (core_state != CORE_HOLD)));
      end
   end
`endif

endmodule
