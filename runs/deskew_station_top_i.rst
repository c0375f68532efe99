Top ECO with the root-ready crossing, tie cells and clock pins (top-I)
=======================================================================

top-I starts, like top-H, from the routed database of top-G (``5_2_route.odb``, flow at commit cf846fb), and runs
the ECO stage of commit c420c1f with the signed-off partition's views (octet-09). The grid, placement, tree and
route stages of top-G are not rebuilt with the current flow, so this layout keeps top-G's grid below M8 (M7 at a
21.6 um pitch) and the hold cells of its tree stage. The stage ran as ``make top-final -o top-route``.

Changes against top-H
---------------------

- Constraints: in f16 the root-ready level crosses from ``core_pll`` into ``core_div2`` through the root-ready
  synchronizer. Timed as a synchronous path its hold check set the ``core_div2`` capture against a launch a
  divider's delay earlier, and top-H's f16 FF session put delay cells on the settling register's output, which
  also feeds the clock selects: setup -572.3 ps in f32 SS. It is now bounded like the other crossings
  (``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``).
- Tie cells: synthesis left one ``TIEHIx1`` for every constant one in the top, and it drove 1,037 pins (the deskew
  RAMs' write masks and the reset synchronizers' set and data pins) with a slew of 48.8 ns, which was the worst of
  top-H's 254 slew misses. The first session splits it, one tie cell a pin.
- Held ports: ``scan_mode`` and ``ctl_rate_f16`` are held by case analysis in every mode, so neither the port
  buffers nor ``repair_design`` had touched them (1.7 ns and 0.7 ns of slew at TT). They are released for the
  repair like ``scan_en``.
- Parasitics are extracted in a session apart before each repair session (``extract.tcl``), so the routed wires
  keep the router's patches and the last step can route incrementally.
- A first session at TT repairs clock-pin slew (``clock_eco.tcl``), and moves the ``ll_phase`` register from the
  clock root beside its port.

Repair sessions
---------------

.. code-block:: text

    routed f32 TT: setup 106.3 ps, hold -35.5 ps, 10931 slew or capacitance violations
    clock eco before: 176 clock pins over 60 ps on 18 nets, worst 156.1 ps
    [INFO RSZ-0042] Inserted 1036 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 13 tie TIELOx1_ASAP7_75t_L instances.
    clock eco: u_clock_root.ll_phase$_DFF_P_ moved from (190.2, 116.1) to (249.7, 174.4) um beside output2425, with the 4 cells of its route
    clock eco: 18 RAM clock buffers added, 5 size steps on leaf drivers
    clock eco after: 2 clock pins over 60 ps on 1 nets, worst 65.4 ps
    eco: 1066 cells added, 1181 nets to route
    routed f32 SS: setup -95.3 ps, hold -57.0 ps, 11674 slew or capacitance violations
    eco: 1074 cells added, 1589 nets to route
    routed f16 SS: setup 112.0 ps, hold -37.6 ps, 16 slew or capacitance violations
    eco: 8 cells added, 16 nets to route
    routed scan_shift SS: setup 4249.9 ps, hold -161.1 ps, 16 slew or capacitance violations
    eco: 124 cells added, 247 nets to route
    routed f32 FF: setup 194.1 ps, hold -27.7 ps, 2 slew or capacitance violations
    eco: 269 cells added, 536 nets to route
    routed f16 FF: setup 346.5 ps, hold -26.8 ps, 2 slew or capacitance violations
    eco: 25 cells added, 49 nets to route
    routed scan_shift FF: setup 4436.3 ps, hold -88.3 ps, 2 slew or capacitance violations
    eco: 145 cells added, 290 nets to route

The figures of each session are read before its repair, on parasitics in which the nets that the earlier sessions
touched have no wires yet, so they are a little optimistic.

The clock session found one leaf of the register tree that carried both context RAMs' clock pins (156 ps at the
RAM pins) and 17 leaves of the datapath branch at 67 to 84 ps. Every RAM whose clock pins shared a leaf with
registers and read over 52 ps got a ``BUFx12f`` beside its pins, which took all 18 RAMs onto buffers of their own,
and five leaf drivers were sized up a step. One leaf stayed over, at 65.4 ps on the session's parasitics.

In f32 SS, ``repair_design`` built the tree of ``scan_en`` again (1,003 buffers in 293 nets), setup repair took
-95.3 ps to +5.9 ps on the session's estimate, and 55 hold buffers followed. The hold sessions added 8, 124, 269,
25 and 145 buffers. No session repaired the root-ready synchronizer.

Route
-----

The route began incrementally on 3,810 unrouted nets, with every other wire as routed. In its third pass (after
27,708 and 2,581 markers) the router stopped on a pin that the ECO had not touched, which is the failure that the
flow's fallback covers:

.. code-block:: text

    [ERROR DRT-1231] Pin u_unstripe.segment\[6\].u_segment.segment_data\[35\]$_DFFE_PP_/SI does not have access point
    eco route: incremental route stopped (DRT-1231), routing every net again

The fallback destroyed every signal wire and routed the block again on the kept guides, at most five passes after
the first, in 57 minutes at 10 threads (peak 31.0 GB):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 48142.
    [INFO DRT-0199]   Number of violations = 12443.
    [INFO DRT-0199]   Number of violations = 10360.
    [INFO DRT-0199]   Number of violations = 3104.
    [INFO DRT-0199]   Number of violations = 2621.
    [INFO DRT-0199]   Number of violations = 2606.

By the router's own count this is far worse than top-H's full route of the same kind (31 markers after six passes).
The 2,606 markers are
M2 to M4 shorts, spacing and end-of-line items, 594 of them against the VDD and VSS rails. They lie in the top
region between x = 100 and 260 um and y = 100 and 180 um, the middle of the RAM row and the logic above it.
Many of the named nets are branches of the ``scan_en`` tree (``load_slew*`` buffers of ``BUFx10`` to ``BUFx24``
driving 14 to 17 scan flops). Against top-H, the layout holds 1,049 tie cells (top-H: 2), 20 to 89 in each 20 um
square along the RAM row, 18 RAM clock buffers beside the RAM pins, and 626 hold buffers from the sessions
(top-H: 526). Which of these crowds the router was not separated in this run; the last two passes removed almost no
marker, so more passes would not have cleared them. A later ECO should give each RAM one tie cell for its write
mask (``repair_tie_fanout -max_fanout``) instead of one a pin, and be judged at global route before the full
route.

Sign-off's own routing check of the final database reads far less than the router's markers: 19 rule items
(shorts on M3 and M6, spacing on M1, M4 and M5, end-of-line on M4 and M5, one V4 cut spacing) and 8 shorts, all
within 3 um of (176, 118) um, where the RAM row's centre gap meets the west edge of ``slice[7]``'s RAM, and two
M5.S.2 items at the same place from the DRC deck, which ran on 141 of the die's 702 windows. Why the router's count
and sign-off's differ so much was not looked into.

Final stage
-----------

The final stage added the M8 and M9 in-between straps and the fill, and its placement check passed (the overlap of
top-H is gone). The GDS carries the partition's signed-off layout (octet-09).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 6 --out build/signoff/deskew_station`` on the final database and GDS
of top-I, flow at commit c420c1f, every check, 4,713 s. Verdict SIGNOFF FAIL: 21 checks pass; clocks and levels
failed only because their pending rows (top-G's misses) had nothing left under them, and those rows are removed;
routing, ir, drc, lvs, slack, electrical and record stay open.

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 933 s
    OPEN  ir           0 of 2 items passed, 1861 s
            fail drop/VDD: 5.081 % (at most 2), 35.6 mV at slice[6].u_slice.u_ram.u_macro (149.602, 113.28)
            fail drop/VSS: 5.5287 % (at most 2), 38.7 mV at slice[8].u_slice.u_ram.u_macro (210.838, 113.28)
    OPEN  electrical   10 of 19 items passed, 2038 s
            fail slew/f32/SS: 230 pins over; worst u_clock_root.u_pll_gate.u_icg/SE 1.925 ns (at most 0.32)
    OPEN  slack        58 of 63 items passed, 2040 s
            fail setup/f32/SS: -0.30307 ns (at least 0), u_deskew_engine.u_engine_pipeline.apb_word0[26]$_DFF_P_/QN to u_deskew_engine.u_context_ram1.u_macro/wdata_in[41]; 531 of 23624 endpoints miss
            fail setup/f32/TT: -0.034515 ns (at least 0), u_clock_root.u_core_reset.rst_out_n$_DFF_PN0_/QN to slice[0].u_slice.marker_deferred[0]$_SDFF_PN0_/D; 6 of 23624 endpoints miss
            fail hold/f32/FF: -0.006042 ns (at least 0), slice[10].u_slice.stage_word[112]$_DFFE_PP_/QN to slice[10].u_slice.u_ram.u_macro/wdata_in[48]; 40 of 23584 endpoints miss
    OPEN  routing      4 of 13 items passed, 3318 s
    OPEN  drc          3 of 4 items passed, 3469 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (176.22, 117.20) in deskew_station
    PASS  mutants      2 of 2 items passed, 3685 s
    FAIL  clocks       24 of 25 items passed, 4710 s
            fail pending/*: nothing fails under the pending row deskew_station:clocks:*: remove the row
    PASS  exceptions   3 of 3 items passed, 4710 s
    PASS  constrained  26 of 26 items passed, 4710 s
    PASS  sdc          35 of 35 items passed, 4713 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row deskew_station:levels: remove the row

What the ECO gained, against top-H:

- clocks: every item passes. Clock-pin slew at TT is 36.4 ps at worst (top-G 156.1 ps on 161 pins), and port skew
  passes in every mode and corner, 53.1 ps the largest figure (top-G: the root-ready synchronizer's flop 102 ps late in f32 and
  ``ll_phase`` 56 ps early at FF).
- slack: f16 setup is met (top-H -157.4 ps) and the root-ready synchronizer is no longer the worst path in any mode
  (top-H -572.3 ps). f32 SS setup is -303.1 ps on paths into context RAM 1's write data (531 endpoints, 48.4 ns in
  all), against +5.9 ps in the f32 SS session's own estimate; hold is -6.0 ps at FF on deskew RAM write data
  (40 endpoints), whose clocks now arrive through the RAMs' own buffers. Both remain after the sessions' repairs,
  whose estimates gave the nets of earlier sessions no wires; neither was looked into further in this run.
- electrical: 230 slew misses at SS (top-H 254), the tie net of 1,037 pins gone; the worst, 1.93 ns, is on
  ``scan_mode`` at the clock root's gate test enable, which ``repair_design`` left unbuffered although its port was
  released for the repair. Why was not looked into.
- levels: the GDS carries the signed-off partition (octet-09).
- routing, lvs and drc: one spot at (176, 118) um, above.
- ir: 5.08% / 5.53%, as top-H; this run changed nothing in the grid.
- power 203.0 mW; 70,815 placed cells at the top; mutants 26 of 30 and 18 of 20 in control; coverage 100% of lines
  and 99.5% of branches.

Own checks on top-I
-------------------

``make flat-timing`` (both netlists, per-instance parasitics from the two sign-off runs) read the top as sign-off
does: setup -303.1 ps in f32 SS, hold -6.0 ps at FF, f16 and scan_shift setup met, hold at SS met (+16.4 ps).
``make idle-power`` ran the power check of both levels on the full-load and the idle window of the workload: the
station idles at 5.733 mW against 144 mW at full load, 4.0% (limit 15%); the partition 2.2%, the top's own logic
7.0%.
``make clock-insertion`` read core_clk flat from the root to all 21,506 sinks with the mode's constraints and
derates: 713.6 ps of insertion and 193.4 ps of skew in f32 (plan 600 and 100), 1,269.0 ps and 192.2 ps in f16 (plan
715 and 100), the latest sink context RAM 0's write clock and the earliest a partition's write-pointer
synchronizer (top-H 732.6 ps and 216.5 ps). The partition's pclk from its pin: 212.4 ps, skew 40.1 ps.
``make scan-shift-sim`` shifted all 164 chains through both levels' final netlists with no mismatched bit, and
``make slvt-share`` read 7.3% at worst of the two levels (limit 25%).

A second complete run, ``signoff run signoff/deskew_station.toml -j 8 --record --out
build/signoff/deskew_station_rec``, on the same layout with the clocks and levels rows removed, read the same
figures, passed 23 checks, and wrote the top's 20 figures to runs/signoff.csv. It failed only on the record row of
the pending list, which then had nothing under it and is removed; routing, ir, drc, lvs, slack and electrical stay
open.
