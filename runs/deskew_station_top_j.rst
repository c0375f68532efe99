Top ECO with tie cells by group, a full route and a spot stage (top-J)
======================================================================

top-J starts, like top-H and top-I, from the routed database of top-G (``5_2_route.odb``, flow at commit cf846fb),
and runs the ECO stage of commit 0497b85, the route of commit da9168b and its spot stage, with the signed-off
partition's views (octet-09). The grid, placement, tree and route stages of top-G are not rebuilt, so this layout
keeps top-G's grid below M8 and the hold cells of its tree stage. The stages ran as ``make top-final -o top-route``;
the eco route's stage was stopped by hand in a second router call that the committed script no longer makes (below),
and the spot and final stages then ran as ``make top-final -o top-route -o top-eco`` on the first call's output.

Changes against top-I
---------------------

- Tie cells (ties.tcl): each tie net is split by group, the pins of one macro in runs of at most 16 and the pins of
  standard cells by 20 um square, with a tie cell beside each group (outside the macro for a RAM's write mask).
  74 tie cells replace top-I's 1,049, which had filled the RAM row's pin channels with 20 to 89 cells a 20 um square.
- Held ports: ``scan_mode`` and ``ctl_rate_f16`` reached their loads from the port (``repair_design`` leaves a port's
  own net as it is; ``scan_mode`` read 1.93 ns at the clock root's gate test enable in top-I). Each now gets a
  ``BUFx12f`` beside its port in the first repair session, and the repair works on the buffer's net.
- Margins: ``repair_design`` with 20% slew and capacitance margins and wires of at most 150 um; setup repair to 20 ps
  at SS and hold repair to 12 ps. top-I, repaired to +5.9 ps on its sessions' parasitics, read -303.1 ps after its
  route; the sessions time the nets of earlier sessions without wires, and ``repair_design`` reported that it used
  wire-load models for them.
- Route: every signal wire is destroyed and the block routed on the kept guides, at most 20 passes (top-I tried an
  incremental route first, which stopped on DRT-1231 in its third pass).
- Spot stage (spot.tcl): a net that the router's last markers name together with a macro has its cell moved beside
  the partition pin that drives it, clear of the macro, and its nets routed again incrementally.
- Final stage: a net named like an instance is renamed (the tie split first named each new net like its cell, and
  the written Verilog then declared one identifier twice, which stopped sign-off's netlist read; ties.tcl now adds
  ``_net``).

Repair sessions
---------------

.. code-block:: text

    routed f32 TT: setup 106.3 ps, hold -35.5 ps, 10931 slew or capacitance violations
    ties: 2 tie nets split into 74 tie cells of at most 16 loads
    clock eco: 18 RAM clock buffers added, 5 size steps on leaf drivers
    eco: 91 cells added, 206 nets to route
    routed f32 SS: setup -95.3 ps, hold -57.0 ps, 11674 slew or capacitance violations
    eco: scan_mode buffered beside its port for 7 loads
    eco: ctl_rate_f16 buffered beside its port for 3 loads
    [INFO RSZ-0038] Inserted 1502 buffers in 632 nets.
    eco: 1617 cells added, 2756 nets to route
    routed f16 SS: setup 119.2 ps, hold -37.6 ps, 1 slew or capacitance violations
    eco: 27 cells added, 53 nets to route
    routed scan_shift SS: setup 4266.3 ps, hold -147.0 ps, 1 slew or capacitance violations
    eco: 118 cells added, 235 nets to route
    routed f32 FF: setup 203.9 ps, hold -30.1 ps, 0 slew or capacitance violations
    eco: 1064 cells added, 2113 nets to route
    routed f16 FF: setup 346.5 ps, hold -27.0 ps, 0 slew or capacitance violations
    eco: 70 cells added, 140 nets to route
    routed scan_shift FF: setup 4447.1 ps, hold -74.3 ps, 0 slew or capacitance violations
    eco: 145 cells added, 289 nets to route

The f32 SS session's setup repair ended at +20.5 ps on its own parasitics. The f32 FF session, at the 12 ps hold
margin, added 1,064 hold buffers (top-I at 5 ps: 269).

Route
-----

The full route on the kept guides took 80 minutes at 10 threads (peak 31.4 GB), 19 passes:

.. code-block:: text

    44075 8352 6036 228 21 10 10 10 10 4 4 3 3 3 3 10 2 2 2

top-I's full route of the same kind stopped at 2,606 markers around the RAM row's centre; top-J's first five
passes already ran below top-I's at every step. The last two markers, a metal spacing and an end-of-line item on
M4 at (176.04, 119.09) um, lay between ``slice[7]``'s RAM and the net ``lane_lock[14]`` — the same place as all of
top-I's sign-off items. That net runs from ``u_octet1``'s output pin on the partition's north edge, which lies under
the RAM's east edge (x = 174.96 um against the RAM's 176.14 um), to a repair buffer 24 um up the pin channel, and the
router dropped it from M5 to M4 inside the RAM's outline.

A second, incremental router call on that result began with a pass over the whole die (11 minutes, 4 markers) and
spent more than 10 minutes on its second pass; it was stopped by hand, and the committed route script makes no such
call. The spot stage moved the buffer (``place9311``) from (180.63, 121.23) um toward the partition pin; legalization
put it at (185.60, 100.44) um, below the RAM row's south edge, and the router routed its two nets incrementally in
27 minutes:

.. code-block:: text

    137 87 87 6 1 1 0
    spot: route ended at 0 markers

The final stage added the M8 and M9 in-between straps and the fill, and its placement check passed; the GDS
carries the partition's signed-off layout (octet-09).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 8 --record --out build/signoff/deskew_station`` on the final database
and GDS of top-J, flow at commit da9168b, every check, 3,310 s, with the routing, LVS and DRC rows taken off the
pending list before the run. Verdict SIGNOFF OPEN: 26 checks pass; ir, slack and electrical stay open; the run wrote
the top's 20 figures to runs/signoff.csv. A first start of the run stopped at once, since the final netlist
declared the tie nets and their cells under one name each; the final stage now renames such nets (above).

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 563 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  routing      6 of 6 items passed, 3223 s
    PASS  clocks       24 of 24 items passed, 3306 s
    OPEN  ir           0 of 2 items passed, 1868 s
            fail drop/VDD: 5.1056 % (at most 2), 35.7 mV at slice[6].u_slice.u_ram.u_macro (149.602, 113.28)
            fail drop/VSS: 5.5576 % (at most 2), 38.9 mV at slice[8].u_slice.u_ram.u_macro (210.838, 113.28)
    OPEN  electrical   1 of 19 items passed, 1906 s
            fail slew/f32/SS: 942 pins over; worst _074919_/A 2.489 ns (at most 0.32), rebuffer16533/A 2.419 ns (at most 0.32)
            fail capacitance/f32/SS: 10 pins over; worst wire16943/Y 119.5 fF (at most 92.16), wire16614/Y 118.3 fF (at most 92.16)
    OPEN  slack        51 of 63 items passed, 1908 s
            fail setup/f32/SS: -1.6853 ns (at least 0), u_deskew_engine.u_engine_pipeline.write_stage_port[3]$_DFF_P_/QN to u_deskew_engine.u_lane_events.reported[24]$_SDFF_PN0_/D; 1647 of 23624 endpoints miss, by 701 ns in all
            fail output_setup/f32/SS: -0.18934 ns (at least 0), slice[15].u_slice.stage_error[1]$_DFFE_PP_/QN to scan_out[42]; 1 of 1355 endpoints miss, by 0.1893 ns in all
            fail setup/f16/SS: -0.7153 ns (at least 0), u_deskew_engine.u_engine_pipeline.write_stage_port[3]$_DFF_P_/QN to u_deskew_engine.u_lane_events.reported[24]$_SDFF_PN0_/D; 164 of 23624 endpoints miss, by 87.36 ns in all
            fail hold/scan_shift/FF: -0.055225 ns (at least 0), apb_pwdata[23] to u_apb_interface.u_apb_crossing.request_wdata[23]$_DFFE_PP_/D; 50 of 22475 endpoints miss, by 1.174 ns in all
    SIGNOFF OPEN deskew_station (not signed off): 26 passed; open: ir, slack, electrical

Against top-I:

- routing, lvs and drc pass: the spot at ``slice[7]``'s RAM is gone, and no other item is left.
- clocks pass again (clock-pin slew 35.5 ps at TT, port skew 45.1 ps at most against 50 ps).
- slack and electrical are worse. f32 SS setup is -1,685.3 ps (top-I -303.1 ps) on 1,647 endpoints, and f16 SS
  misses too (-715.3 ps; top-I met). The worst path leaves ``write_stage_port[3]`` through ``place9657``, a
  ``BUFx12`` whose routed net carries 138.3 fF to seven pins within 101 um, so that the slew at its far pin
  ``_074919_/A`` is 2.49 ns and that inverter alone takes 0.99 ns. The first 400 of the 942 slew misses at SS lie on
  202 nets, and 149 of those are driven by the f32 SS session's own ``BUFx2`` repeaters (``wire*`` and
  ``load_slew*`` cells), most of them about 78 um from their loads, which the 150 um wire limit placed: the session timed them on wire-load models
  (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), since it reads extracted parasitics
  for the routed nets and estimates none for the new ones. The 20% margins and the wire limit therefore added
  repeaters too weak for their routed wires. Hold in f32 and f16 is met at every corner (top-I -6.0 ps at FF);
  scan_shift misses -55.2 ps at FF on APB inputs into the APB crossing (50 endpoints).
- ir: 5.11% / 5.56%, as before; this run changed nothing in the grid.
- power 203.8 mW at TT; 71,236 placed cells at the top (SLVT 3.8%); mutants 26 of 30 and 18 of 20 in control;
  coverage 100% of lines and 99.5% of branches.

What the next ECO should change, from these reports: give the repair sessions placement or global-route estimates
for the nets that have no wires (``estimate_parasitics`` before ``repair_design``), so that repeaters are sized for
their wires, and drop the wire limit until then; and look at why ``place9657``'s net was routed to 138 fF: sign-off's SS extraction gives it 129 fF of wire and
15.3 kOhm of summed segment resistance for 101 um of pin spread, that is several hundred um of route, so the router
took it a long way round in the congested middle of the top region; its seven loads are the repair's own buffers of
``BUFx2`` to ``BUFx12f``.

Own checks on top-J
-------------------

On the same database and the sign-off run's extraction (``CHECK_OUT=build/checks_j``):

- ``make flat-timing``: FAIL, setup -1,685.3 ps in f32 SS and -715.3 ps in f16 SS, as sign-off reads them; hold met
  in f32 and f16 (+2.0 ps at FF), -32.0 ps at scan_shift FF (sign-off, with the partition's timing views, -55.2 ps).
- ``make clock-insertion``: FAIL, core_clk 707.9 ps in f32 and 1,264.1 ps in f16, skew 190.0 and 196.7 ps, the latest
  sink context RAM 0's write clock; pclk 212.4 ps, skew 40.1 ps, from the partition pin.
- ``make idle-power``: PASS, 3.9%: the station idles at 5.733 mW against 145.6 mW at full load.
- ``make scan-shift-sim``: PASS, 164 chains with no mismatched bit.
- ``make slvt-share``: PASS, 7.3% in the partition and 3.8% at the top.

Trial: the f32 SS session with estimates
----------------------------------------

One trial, not in the flow and not routed: the f32 SS session of commit 0497b85 on the same input (top-J's f32 TT
output and its extraction), with ``estimate_parasitics -placement`` before ``repair_design`` and without the wire
limit, written to a scratch database. The warning EST-0027 is gone, and ``repair_design`` found 53 slew and 1
capacitance violations instead of 646 and 4 (and 35 long wires), inserting 951 buffers in 52 nets instead of 1,502
in 632; the session added 992 cells in all instead of 1,617. The placement estimates replace the extracted
parasitics for every net: after ``repair_design`` the session read +14.7 ps of setup on them, where the extraction had
read -95.3 ps before any repair; how much of that is the repair and how much the estimates was not separated. Global-route estimates, or estimates for the new nets alone, are the
next things to try; neither was run.
