rpl_slice sign-off 1
====================

First whole sign-off runs of the routed slice at a window of six frames, on
the layout of run record rpl_slice route 2 (commit 49670f6) and then on the
layout with the rebudgeted ports and the M5 straps at 2.7 um. Power and IR
drop rest on the specification's SRAM estimates and the SRAMs' typical-only
views, so they are estimates.

1 Result
--------

Both runs ended SIGNOFF FAIL. Most failures were pending rows under which
nothing failed any more (equivalence, RTL proof, crossings, routing, DRC, LVS,
power, parasitics, corners, electrical), and those rows were removed. The
checks that failed on the design are listed below with their fixes.

===============  ========================================  ==========================================
Check            First run (route 2 layout)                Second run (rebudgeted ports, M5 2.7 um)
===============  ========================================  ==========================================
gatesim          every test fails at time 0: the top's     24 of 25 items pass (the pending row
                 register, channel and control-port        alone fails)
                 checks fire on the random start state
structure        test_mode is an unread input              pass, test_mode listed under [[allow]]
design           pass                                      fail, tool_switches: the slice's check
                                                           enable differed between synthesis and
                                                           simulation
ir, VDD          1.033% (7.23 mV at a clock leaf buffer)   0.501% (3.51 mV at the lookup SRAM's
                                                           clock buffer, north edge)
ir, VSS          0.893%                                    pass
clocks           pass                                      port_skew: one port register 48 ps after
                                                           the mean at SS (limit 45)
slack            setup +35.8, hold +11.3 ps                setup +4.2, hold +6.3 ps
mutants          pass, 7 survivors named                   pass, same survivors
===============  ========================================  ==========================================

The DRC check ran the deck on 60 of the die's 297 windows and found no marker
in the judged rules. The SRAMs have no layout and were taken as their LEF pins
in DRC and LVS, and ASAP7 has no LVS deck, so LVS traced the GDS's metal to the
cells' pins only.

2 Fixes
-------

The checks in the RTL now wait for the first reset, each beside its own
assertions, so that synthesis and simulation read the same logic. The drop on
VDD sat in the M1 and M2 rails and their via stacks between M5 straps, so the
straps were halved to 2.7 um, and the last 0.5 mV at the north edge came from
the M6 straps ending 7.6 um short of the outline. Centring them read 0.34% with
the same power map (own run of the sign-off IR script on the new layout). The
port register's skew did not recur on the next layout (clocks passed with
slack +38.2 and hold +9.1 ps in a run of clocks, slack and electrical alone).

3 Not checked
-------------

The whole run on the final slice layout is recorded in ``runs/signoff.csv``
and in ``rpl_slice_route_3.rst``. The DRC windows are sampled, and the 46,672
markers in the 11 rules that stock blocks break too were not judged.
