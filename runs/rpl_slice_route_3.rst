rpl_slice route 3
=================

Third run of the slice to GDS, at a window of six frames, with the port budgets
rebudgeted for the skew of the top's tree (30 ps input hold window, outputs
55 ps sooner) and the power grid's M5 straps at 2.7 um with the M6 straps
centred. Its layout is the one signed off (commit 34af8c1, runs/signoff.csv).
Power and IR drop rest on the specification's SRAM estimates and the SRAMs'
typical-only views, so they are estimates.

.. image:: rpl_slice_route_3.png
   :width: 60%

1 Result
--------

The whole sign-off of this layout passed (SIGNOFF PASS, 27 checks passed, six
not applicable). Its figures are compared with the flow's own and with route 2
below.

==============================  ==============  ==============  ==============
Figure                          Route 2         Route 3, flow   Route 3,
                                                                sign-off
==============================  ==============  ==============  ==============
Setup (SS)                      +24.8 ps        +32.3 ps        +38.2 ps
Hold (FF)                       +11.9 ps        +10.1 ps        +9.1 ps
Router markers                  0               0               n/a
Static IR drop VDD, VSS         1.03%, 0.89%    n/a             0.36%, 0.33%
                                (sign-off)
Power (typical, workload)       47.1 mW         n/a             46.9 mW
Cells synthesized               32,427          32,311          32,311
Cell area                       n/a             n/a             6,592.8 um2
Mutants, all and control        86.7%, 90%      n/a             96.7%, 85%
==============================  ==============  ==============  ==============

The ingress ports keep +58 ps of setup at the slice with the 30 ps hold
window, against +16 ps with the 45 ps window that was tried first. The clock
reaches the registers between 343.3 and 406.7 ps at SS in the flow's figures
(mean 372.5 ps).

2 Not checked
-------------

The DRC deck ran on 60 of the die's 297 windows, which is how sign-off samples
a layout of this size. The SRAMs have no layout and were taken as their LEF
pins in DRC and LVS, and ASAP7 has no LVS deck. The mutant figures come from
the testbench as it stood in the working copy during the run, with new tests
that were not yet committed.
