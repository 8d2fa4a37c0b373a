narooma_rpl flat 3
==================

Flat timing of the release layouts, rebuilt from a clean checkout of commit
862a0ef on another machine, with the flat check's per-bit window (commit
ea42444), and two trials of the top's clock step and port buffers on that
build. The method is that of narooma_rpl flat 2. All figures rest on the SRAMs'
typical-only views and are in ps.

1 Rebuild
---------

The clean clone's build (the CI run of 862a0ef, 20 steps passed in 104.6
minutes) gave the same summary figures as flat 2, to the tenth of a
picosecond: 102 misses, func setup +5.1 and hold +10.1, worst port margins -17.2 on
ingress setup (``u_slice_4``) and -81.7 on the functional scan ports.

2 Window of each short bit
--------------------------

For every bit, a delay added on the top's side of its path moves the setup
margin down and the hold margin up by about the same amount. The least sum of
the two margins over a group's bits, in the check's new ``windows.txt``,
therefore bounds what the top can recover without a rebudget. The table lists
it for each class of short group, over all instances, modes and corners.

==================  ===========  ==========  ============================
Class               Worst setup  Worst hold  Least setup + hold of a bit
==================  ===========  ==========  ============================
Ingress             -17.2        -13.8       44.2 (SS), 63.3 (FF)
``egr_ready``       -7.6         +11.2       21.8
Egress outputs      +32.9        -8.2        41.9
Band outputs        +325.0       -14.7       388.4
Occupancy read      -16.2        +69.8       276.0
Scan ports, func    -81.7        +33.9       283.6
==================  ===========  ==========  ============================

No bit of any group has a negative window, so every miss is a window that
sits in the wrong place, not one that is too narrow. Budget set 2 leaves room
for all of them; the top's implementation puts its part of the path at the
wrong end. Two causes were read from the build.

- Slice clock pins by orientation. At SS the top's tree reaches the pins of
  ``u_slice_0``, 2, 4 and 6 at 181.2 to 187.1 ps and those of the odd
  instances at 195.3 to 199.1 ps (route 8's final report). Their registers'
  mean arrivals differ by as much, 460 to 466 against 474 to 478 ps, so the
  even instances miss ingress and ``egr_ready`` setup and the odd ones miss
  ingress hold. The clock step of the top's tree puts a delay buffer only
  ahead of a pin that arrives 10 ps before the median of the eight, and the
  median sits between the two groups.
- Port buffers that timing repair sizes freely. The top alone sees its
  ingress paths into the slice views with tens of picoseconds of slack, so
  repair leaves most port buffers at ``BUFx2_ASAP7_75t_R`` (33 to 36 ps at
  SS) and gives a few pins a ``BUFx12f_ASAP7_75t_SL`` (18 ps). The fast ones
  drive pins with a heavier load inside the slice, such as ``ing_data[59]``,
  whose only load is one of the slice's hold buffers and which a
  ``BUFx2_ASAP7_75t_R`` would reach in 77.5 ps. The slow ones miss
  setup against the budget and the fast ones hold. The budget is not visible
  to the top's repair, which judges only the slice views.

The delay of each port buffer into a light and a heavy pin was measured on
the top alone at SS and FF, with the buffer swapped and the wire estimated.
The table gives late and early delay from the top port to the slice pin.

========================  ====================  ====================
Cell                      ``ing_data[237]``     ``ing_data[59]``
                          SS / FF               SS / FF
========================  ====================  ====================
``BUFx2_ASAP7_75t_R``     35.7/31.6, 16.3/14.7  77.5/63.2, 35.2/30.2
``BUFx2_ASAP7_75t_L``     27.8/24.5, 14.0/12.5  61.7/49.9, 30.7/26.3
``BUFx3_ASAP7_75t_L``     25.2/22.2, 12.8/11.5  47.3/39.6, 24.3/21.0
``BUFx4f_ASAP7_75t_L``    24.8/21.8, 12.6/11.3  40.8/34.9, 21.3/18.6
``BUFx6f_ASAP7_75t_R``    29.7/26.1, 14.0/12.6  42.3/37.5, 20.7/18.3
``BUFx12f_ASAP7_75t_SL``  n/a                   24.8/22.3, 15.1/13.4
========================  ====================  ====================

3 Trials
--------

Both trials ran the top from placement to its ECO stage on the unchanged
slice, and then the flat check. Their changes were made on a scratch copy of
the flow and are not in the committed flow, which still builds route 8.

Trial 1 aligned the slice clock pins to the latest of the eight: a pin more
than 8 ps before the latest got one ``BUFx4f_ASAP7_75t_SL`` ahead of it, in
at most two passes, in place of the 10 ps window around the median. Trial 2
added input port buffers of ``BUFx3_ASAP7_75t_L`` in place of
``BUFx2_ASAP7_75t_R``. ::

    -    set middle [median [dict values $arrivals]]
    +    set middle [tcl::mathfunc::max {*}[dict values $arrivals]]
    -set slice_clock_window 10
    +set slice_clock_window 8
    -buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
    +buffer_ports -inputs -buffer_cell BUFx3_ASAP7_75t_L
    +buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R

The results are listed below beside the rebuild.

======================  ============  ============  ============
Figure                  Rebuild       Trial 1       Trial 2
======================  ============  ============  ============
Slice pins at SS        181.2-199.1   194.6-201.7   184.0-206.4
Misses                  102           66            99
Flat setup, func SS     +5.1          -3.1          +6.0
Flat hold, func FF      +10.1         +9.0          +5.2
Ingress setup, hold     -17.2, -13.8  -8.9, -3.7    -24.7, -7.9
Egress setup, hold      -7.6, -8.2    -0.0, -6.4    -15.9, -19.6
Band outputs hold       -14.7         -13.4         -29.1
Occupancy read setup    -16.2         -83.1         +29.3
Scan ports func setup   -81.7         -90.8         -52.8
======================  ============  ============  ============

Trial 1 brought the pins within 7.1 ps at SS and 8.6 ps at FF and removed a
third of the misses, most of the even instances' ingress and egress ones.
Its top missed setup by 3.1 ps on a path from ``u_channel_7`` to the event
count register, in the flow as well as flat, and ``u_slice_4``'s occupancy
read lost 67 ps to a channel register that repair placed further from the
pin. Neither was judged by sign-off. In trial 2 the tree put ``u_slice_5``'s
pin 50 ps early, which two passes of the clock step did not recover, and
repair resized the new port buffers back to ``BUFx2_ASAP7_75t_R`` wherever
the slice views left slack, so the ports came out as before. Neither trial
is adopted.

4 What follows
--------------

The misses fall only when the top's repair sees the budget. The slice pins
need aligning within a few picoseconds, with as many passes as it takes.
Each ingress and egress path also needs the budget's delay limits at its
slice pin, as flow-only constraints during repair, so that a port buffer is
sized to the budget and not only to the slice view. The band outputs' hold
needs padding to the budget in the same way, and ``u_slice_4``'s occupancy
channel registers need fixed places near the slice pins. The functional scan
ports remain short of the top's nominal 100 ps. All of this changes the top
alone, so set 2 stays as it is.

5 Not done
----------

No trial was judged by sign-off, rendered as a picture, or routed past its
ECO stage. The typical corner and crosstalk were not timed.
