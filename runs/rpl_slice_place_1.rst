rpl_slice placement 1
=====================

First full-size run of the slice from synthesis through detailed placement, on
the RTL as released for layout, with the first set of slice port budgets.

1 Result
--------

The placed slice meets setup in functional mode at SS with ideal clocks, the
derates and the setup uncertainty in, and with scan flops and clock gates in
place. Early sign-off on the placed DEF ends in SIGNOFF PARTIAL, with lock,
placement (taps), exceptions, constrained and sdc passed.

The figures of the run are listed below.

============================== ==========================
Figure                         Value
============================== ==========================
Synthesized cells              33,093 (9,039 registers)
Clock gates                    32
Core                           261.63 x 104.76 um (2.5:1)
Die                            263.79 x 106.92 um
Utilization at floorplan       62.2 %
Instances after placement      41,856 (4,542 taps)
Utilization after placement    66.3 %
SLVT share                     4.0 %
Setup WNS, TNS (func, SS)      +20.5 ps, 0 ps
Hold WNS (func, SS, ideal)     +16.4 ps
Scan chains                    4 of 2,259 to 2,260 flops
============================== ==========================

The worst endpoints are the drop counter of admission, which adds up the
dropped copies through a chain of 8 full adders, the deficit update of the
copy scheduler, and the bank row registers of the frame buffer::

  u_admission.drop_count[4]/D            840.38  819.91   20.48 (MET)
  u_copy_scheduler.deficit_q[17][11]/D   840.75  819.24   21.51 (MET)
  u_frame_buffer.bank_row_q[7]/D         832.54  808.93   23.61 (MET)
  u_window.next_start[8]/D               841.26  812.51   28.75 (MET)

Synthesis built the first two as ripple chains because its estimate met the
clock, with 1 ps to spare. The margin left after placement is small for the clock
tree, whose skew and the hold buffers will take part of it.

The read path from an SRAM through the distributed AND-OR to the read data
register has about 340 ps of slack, with the SRAM's clock-to-output of
240 ps under the 10% derate.

The units sit where the floorplan puts them, without fences: the egress
logic at x = 235 um (east zone), the read data register at x = 207 um, the
scheduler and reader in the strip below the macro row (mean y = 15 um), the
window at its top edge and in the lower pair channels (mean y = 28 um), and
admission, lookup and configuration logic in the west zone. These are means of
the cell positions of each unit.

2 Runs that led here
--------------------

The first run on the released RTL stopped short of a clean netlist. Synthesis
reported a combinational loop in the reader (``rpl_reader.sv`` line 139,
through ``current_mirror``), built as one OA222 whose output fed two of its
own inputs. A later revision of the RTL no longer had it, and the netlists of
this record have none.

The first early sign-off failed on one item::

  FAIL  sdc          19 of 20 items passed
        fail load/shift: ing_ready: 4 fF (above 0 and at least 10)

The 4 fF load of ``ing_ready`` had been set in the file that both modes source,
while the tester loads every port with 10 fF in shift mode. The load moved to
the functional constraints, and the next early run passed.

Repair after global placement first rebuilt 133 cones of logic. It now runs
without pin swaps, so that the placed netlist keeps the synthesized logic for
the equivalence check, which cost 7 ps of slack.

The runs compare as follows.

======================== ========= ========= ======== ====== ======= =========
Run                      Cells     Placed    WNS      TNS    Hold    Early
======================== ========= ========= ======== ====== ======= =========
Released RTL, loop       33,438    42,484    +40.1    0      +17.4   not run
Revised RTL              34,001    42,913    +42.5    0      +19.2   FAIL sdc
Load fixed               33,518    43,050    +73.2    0      +16.3   PARTIAL
Second release           33,237    42,282    +49.7    0      +16.9   not run
Without pin swaps        33,237    42,356    +42.7    0      +16.9   PARTIAL
Second release, revised  33,093    41,856    +20.5    0      +16.4   PARTIAL
======================== ========= ========= ======== ====== ======= =========

Slacks are in ps. The cell count of one RTL moved by a few hundred between
runs, because any change in the text of the constraints gives synthesis another
draw.

3 Not checked
-------------

Clocks are ideal, so neither skew, insertion delay nor the port budgets'
reference at the mean clock arrival is in these figures. Hold is only at SS;
the fast corner is not loaded. Nothing is routed, so congestion rests on the
placer's estimate (top 5% of the routing demand at 1.07 to 1.12 of the target).
The power grid has 56 missing M4 to M5 vias where an M5 strap overlaps the east
edge of the lookup and descriptor macros; both nets are connected. The scan
chains were not simulated. The sign-off figures of the SRAM paths rest on the
kit's typical-only view and are estimates.

.. image:: rpl_slice_place_1.png
   :width: 100%
