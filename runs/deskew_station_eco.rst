Top ECO on the routed database of top-G (top-H)
===============================================

top-H starts from the routed database of top-G (``5_2_route.odb``, flow at commit cf846fb, octet-07 views) and
runs the top's ECO stage of commit 07ebf90. The grid and placement stages of top-G are not rebuilt, so the M7
straps of ``pdn.tcl`` at 10.8 um do not appear in this layout; M7 keeps its 21.6 um pitch.

Partition edges
---------------

The top's M5 straps started on the partitions' north edge, where the partitions' pins stand on every M5 track.
Each VDD strap covered two or three pins, and the router could reach those only through the partition's M6
supply rails, which left the 161 markers, 32 DRC items and 2 shorts of top-G. The first session trims each strap
to start 1.2 um above the edge, where the first top row begins, and removes the vias on the trimmed part (82
straps and 82 M5 to M6 vias). The 126 nets on the pins under those straps lost their wires; every one of the 98
nets with a marker in top-G is among them.

.. code-block:: text

    octet edges: 164 supply shapes trimmed above the partitions

Repair sessions
---------------

Each session reads its mode's SDC at one corner with extracted parasitics, repairs, and writes the database
without routing. The sessions for f32 FF and scan_shift SS were left out of this run for time
(``TOP_ECO_SESSIONS="f32_SS f16_SS f16_FF scan_shift_FF"``).

.. code-block:: text

    routed f32 SS: setup -108.6 ps, hold -49.8 ps, 11723 slew or capacitance violations
    eco: 1068 cells added, 1706 nets to route
    routed f16 SS: setup -62.3 ps, hold -205.0 ps, 46 slew or capacitance violations
    eco: 31 cells added, 69 nets to route
    routed f16 FF: setup 386.4 ps, hold -107.6 ps, 28 slew or capacitance violations
    eco: 224 cells added, 448 nets to route
    routed scan_shift FF: setup 4315.4 ps, hold -116.8 ps, 29 slew or capacitance violations
    eco: 222 cells added, 444 nets to route

In f32 SS, ``repair_design`` built the tree of ``scan_en`` (1,002 buffers in 300 nets, most of them under the
scan enable), setup repair took -108.6 ps to +5.3 ps, and 49 hold buffers took hold to +5.0 ps on the session's
estimate. ``scan_in[3]`` to ``scan_in[6]`` reach their first flop's SI pin straight from the port, so their port
nets were left free for hold repair. In f16 SS, 31 hold buffers took the root-ready synchronizer from -205.0 ps
to +6.2 ps, and resizing took the ``ll_phase`` output from -62.3 ps to +13.1 ps. The FF sessions added 224 and
222 hold buffers, each to +5.0 ps on its estimate. New nets carry no parasitics in these sessions, so the
estimates are a little optimistic.

Route
-----

An incremental route of the first session's repairs reported over a million markers in its first pass, at
35 GB. The session had extracted its parasitics in the database it then routed, and ``extract_parasitics``
rewrites every wire without the router's patches (the partition's ECO found 56,169 patch rectangles before and
653 after). So the ECO's last step destroys every signal wire and routes the block again on the kept guides, at
10 threads.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 45376.
    [INFO DRT-0199]   Number of violations = 10010.
    [INFO DRT-0199]   Number of violations = 7735.
    [INFO DRT-0199]   Number of violations = 428.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 31.
    5_eco_route: done in 4621 s

The first attempt allowed 30 passes. After the fifth, each pass took 10 to 12 minutes on one tile and the markers
stood at 31, 30 and 30, so it was stopped, and the limit set to five (``-droute_end_iter 5``, which ran six
passes). Peak memory was 30.8 GB. None of the 31 markers is at the partitions' north edge any more. They lie in
the top region between x = 166 and 198 um and y = 116 and 162 um (16 shorts, 9 spacing, 5 end-of-line and 1 cut
spacing, on M1 to M6), around the centre of the RAM row and above it.

Final stage
-----------

The final stage stopped at its placement check: twenty cells that the f32 SS setup repair had upsized in place
stayed locked and overlap their neighbours (for example ``place9639``, now ``BUFx16f_ASAP7_75t_SL``, over
``_086032_``).

.. code-block:: text

    [WARNING DPL-0005] Overlap check failed (20).
    [ERROR DPL-0033] detailed placement checks failed.

The ECO now unlocks resized cells before legalization (commit 037855d, not yet run). To read the repairs' effect
in this session, ``6_final.odb`` was written by a copy of ``final.tcl`` without its placement check, and sign-off
ran only its timing, electrical, power and drop checks on it. Placement, routing, DRC and LVS of this database
are not judged, and it is not a hand-off layout.

Sign-off of the repairs
-----------------------

``signoff run --only slack,electrical,ir,power,parasitics,corners`` on that database. Hold is met in every mode
at every corner, and setup is not:

============================ =============== ===============
Figure                       top-G           top-H
============================ =============== ===============
hold, worst (f32, FF)        -28.7 ps        +1.8 ps
hold, f16 SS                 -200.2 ps       +15.8 ps
hold, scan_shift FF          -89.4 ps        +1.8 ps
setup, f32 SS                -108.6 ps       -572.3 ps
setup, f16 SS                -77.2 ps        -157.4 ps
============================ =============== ===============

The f16 SS session repaired the root-ready synchronizer's hold by delay cells on the net of ``settle[3]``, next
to its driver, so they also delay the other loads of that flop (``pll_select``, ``div_select``) and the same path
in f32, whose capture clock is core_pll. That path now sets the f32 figure. The synchronizer's first stage samples
``root_ready`` as an asynchronous signal by design, so its hold in f16 is better taken as a crossing with a written
reason than repaired with delay, and the delay cells removed. The core reset's fanout to ``slice[0]`` reads
-265.1 ps after the full route, against +5.3 ps on the session's estimate, which carried no parasitics for the
new nets.

Slew misses fell from 11,723 to 254 at f32 SS, 3 of them on SE pins. The worst, 48.8 ns on the D and SETN pins of
the reset synchronizers behind ``apb_presetn`` and ``core_rst_n``, stood in top-G as well; those port nets are
kept as routed by the ECO and are not repaired.

The final stage's M8 and M9 straps and the feed points under each bump's pad took the drop from 13.2% and 19.3%
to about a third, close to trial 2 of runs/deskew_station_ir.rst:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 2515 s
            fail drop/VDD: 5.0804 % (at most 2), 35.6 mV at slice[6].u_slice.u_ram.u_macro (149.602, 113.28)
            fail drop/VSS: 5.527 % (at most 2), 38.7 mV at slice[8].u_slice.u_ram.u_macro (210.838, 113.28)
    figures: power_mw=202.92 period_ns=1 setup_slack_ns=-0.57229 hold_slack_ns=0.001754
    SIGNOFF PARTIAL deskew_station (not signed off): 3 passed; open: ir, slack, electrical
