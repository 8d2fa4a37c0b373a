Release 1.0 run
===============

``make signoff`` and then ``make handoff`` in a fresh clone of commit d100958
with an empty build folder, started at 08:26:45 UTC on 2026-12-24 and ended at 10:40 UTC. Figures
rest on the SRAMs' typical-only views and the specification's SRAM power, so
timing, power and IR drop are estimates.

1 Wall time and results
-----------------------

The table lists each step with its result.

==============================  ==========  ======================================
Step                            Wall time   Result
==============================  ==========  ======================================
Both levels to GDS              36 min      router markers 0, opens 0 at both
                                            levels
Sign-off of rpl_slice           24 min      SIGNOFF PASS, 28 checks passed
Sign-off of narooma_rpl         67 min      SIGNOFF PASS, 29 checks passed
Floorplan check                 1 min       pass
Own checks                      4 min       scan shift, reset, skew, SLVT,
                                            occupancy loop and wells pass; flat
                                            timing fails (below)
Equivalence                     1 min       both levels equivalent to the RTL
``make signoff``                7,901 s     exit 2, from the flat timing check
``make handoff``                100 s       exit 0, 25 files
==============================  ==========  ======================================

::

    SIGNOFF PASS rpl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL flat timing: 102 misses (139 s)
    make signoff exit 2 after 7901 s
    make handoff exit 0 after 8001 s

The routed DEF of each level is byte for byte that of runs rpl_slice route 6
and narooma_rpl route 8, built from the same commit in the working build. The
figures of each level are recorded in ``signoff.csv``, which the sign-off
run rewrote in the clone; the hand-off manifest therefore names the revision
"with uncommitted changes".

2 Figures
---------

The figures below are sign-off's own.

=============================  ==================  ==================
Figure                         rpl_slice           narooma_rpl
=============================  ==================  ==================
Setup slack at SS              +18.8 ps            +5.8 ps
Hold slack at FF               +10.7 ps            +10.1 ps
Clock latency at SS            252.0 ps            425.4 ps
Clock skew at SS               52.4 ps             60.5 ps
Static IR drop                 0.43%               1.81%
Power at TT (workload)         47.7 mW             400.9 mW
Synthesized cells              37,916              31,144
Placed cells                   55,250              49,181
Utilization                    71.5%               86.8%
Die area                       28,204 um2          268,981 um2
DRC markers in judged rules    0                   0
Line and branch coverage       99.7%, 100%         98.7%, 98.6%
Mutants, all and control       93.3%, 95.0%        90.0%, 100%
Copy rate, latency             500, 10 cycles      500, 10 cycles
=============================  ==================  ==================

3 Own checks
------------

Flat timing of both levels on OpenROAD's extraction meets every path in both
modes at SS and FF (func setup +5.1 ps, hold +10.1 ps), and fails on 102 port
groups whose flat slack falls short of the slice's own, as in run record
narooma_rpl flat 2. The core skew over both levels with the 80 SRAM clock
pins is 71.8 ps at SS and 67.9 ps at FF, the SLVT share 13.8% (slice) and
20.9% (top), and the occupancy loop 7 register stages.

4 CI
----

A clean clone of the same commit ran ``.ci/run`` with an empty HOME at a
lower priority beside this run: 20 steps passed, none failed, in 45.9
minutes.
