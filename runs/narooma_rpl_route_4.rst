narooma_rpl route 4
===================

Fourth run of the top, on the slice with the 30 ps hold window and the
centred power grid (rpl_slice route 3). It was stopped in detailed routing,
because setup had fallen far behind at the clock tree and global routing did
not bring it back. Timing figures are the flow's own estimates.

1 Result
--------

=======================  ============  ===========  ============
Stage                    Setup (SS)    Hold (FF)    Failing ends
=======================  ============  ===========  ============
Placement                +21.5 ps      n/a          0
Clock tree, repaired     -128.5 ps     +10.0 ps     271
Global route, repaired   -195.6 ps     +10.0 ps     350
=======================  ============  ===========  ============

The design repair after the tree, with a bound of 240 um on wire length, left
setup at -1,153 ps before timing repair began: it cut the data wires that
placement had buffered for timing. Timing repair then judged the target out of
reach (RSZ-9960) and took fewer steps, and global routing repair did the same.
The failing paths lay inside the band: the register decode
(``u_control_port.access_addr`` to ``u_registers.data_low``, -104 ps at global
route), the occupancy counts (``u_channel_1.occ_read_mask`` to
``u_occupancy.read_count``, -100 ps) and the weights.

2 Trials and fix
----------------

The clock tree stage was run again from the same placement in a scratch
folder, each change alone:

=====================================================  ============  ============
Clock tree stage                                       Setup (SS)    Failing ends
=====================================================  ============  ============
As run (wire bound 240 um)                             -128.5 ps     271
No wire bound                                          -64.1 ps      148
No wire bound, a second setup repair pass              -59.2 ps      158
Repair with only the changes of few cells (tool option) -676.0 ps    1,143
Repair without the finishing steps (OpenROAD option)   -209.7 ps     31
=====================================================  ============  ============

The flow now repairs design rules by slew and load alone after the tree, and
runs a second setup pass at the tree and at global route. The scan enable and
test mode, whose long nets the wire bound was meant for, are repaired through
the hook that takes ports under case analysis (run narooma_rpl route 5).
