First ``make signoff`` from an empty build
=========================================

``make signoff`` at commit 42427ad, on a machine with 15 cores and 47 GB, from an empty ``build/`` (a fresh
machine: no stage result, partition view or database from an earlier run), started at 04:41 UTC on 2026-12-26.
The partition runs at six threads, the top's OpenROAD sessions at six and its router at ten. The same commit's
``.ci/run`` on a clean clone with an empty HOME ran beside it and passed all seven steps in 41 minutes.

Partition
---------

Synthesis to views and GDS took 89 minutes. Stage times in seconds:

============================================ ========
Stage                                        Seconds
============================================ ========
synthesis                                    75
floorplan, grid, scan swap                   26
global and detailed placement                245
placement reports, early timing views        96
clock tree, hold                             227
reports after the tree                       177
global route                                 101
detailed route (6 threads, peak 10.4 GB)     1,865
reports after the route                      261
five repair sessions with nothing to repair  347
scan_shift FF session, incremental route     1,364
final, GDS, reports, picture                 319
abstract, a timing view a corner a session   215
total                                        5,318
============================================ ========

The stage figures are those of octet-09: global route setup +114.4 ps and hold +15.4 ps, 0 router markers, the
scan_shift FF session adding 34 hold buffers (hold -4.9 to +5.0 ps), and at the final stage f32 setup +125.2 ps,
f16 +495.2 ps, hold +10.9 ps in both. The picture ``doc/figures/lane_octet_routed.png`` came out byte for byte
as committed.

``signoff run signoff/lane_octet.toml -j 6 --out build/signoff_octet_s10`` on this result (octet-10 in runs.csv),
beside the top's placement (1,431 s): SIGNOFF PASS, 27 checks passing, every figure equal to octet-09's
(runs/signoff.csv) at the precision printed:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 1431 s
    figures: ... synth_cells=34975 die_area_um2=7908.4 core_area_um2=7528.6 cell_area_um2=5179.1
      wire_length_um=1.459e+05 power_mw=13.413 period_ns=1 setup_slack_ns=0.12445 hold_slack_ns=0.004983 ...
    SIGNOFF PASS lane_octet: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
---

The top built from its floorplan with the committed grid (M6 straps in between over the partitions, M6 and M7
over the RAMs), on the partition views above, is called top-N here. Its stages, with seconds and the stage reports:

- Synthesis 137, floorplan 267, grid 112.
- Placement 736 (f32 SS +20.3 ps of setup on ideal clocks, f16 +72.7 ps, hold +21.6 ps, 5 slew misses; 1,092 pipe
  port buffers fenced south of the partitions), congestion and centre cut 108 (1,907 nets across the cut at
  x = 196.49 um on 10,982 tracks; RAM pair channels 45 to 50% filled).
- Clock tree 534, the partitions' registers 3.3 to 49.4 ps ahead of the top's mean of 537.9 ps at SS:

  .. code-block:: text

      cts: top registers at 537.9 ps mean arrival (SS), partition insertion 159.3 ps
      cts: u_octet0/core_clk pin at 371.5 ps, its registers at 530.9 ps, -7.1 ps from the top's mean
      cts: u_octet1/core_clk pin at 329.2 ps, its registers at 488.6 ps, -49.4 ps from the top's mean
      cts: u_octet2/core_clk pin at 333.5 ps, its registers at 492.8 ps, -45.2 ps from the top's mean
      cts: u_octet3/core_clk pin at 375.3 ps, its registers at 534.6 ps, -3.3 ps from the top's mean

- Hold sessions, 418 to 562 each: f32 FF -60.1 to +10.0 ps with 5,586 buffers, scan_shift FF -87.2 to +10.0 ps
  with 182, f32 SS 1 buffer, f16 none. The six stage reports after them took 349 to 415 s each:

  .. code-block:: text

      5_hold f32 SS: setup wns -178.9 ps, tns -578.7 ps, hold wns 13.9 ps, tns 0.0 ps, 163 slew and 0 capacitance violations
      5_hold f16 SS: setup wns -9.8 ps, tns -9.8 ps, hold wns 18.1 ps, tns 0.0 ps, 163 slew and 0 capacitance violations
      5_hold scan_shift SS: setup wns 4186.7 ps, tns 0.0 ps, hold wns -2.0 ps, tns -2.0 ps, 163 slew and 0 capacitance violations
      5_hold f32 FF: setup wns 215.6 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps, 46 slew and 0 capacitance violations

  The worst f32 endpoint is a context RAM's write data (``u_context_ram1.u_macro/wdata_in[43]``), then its and the
  other context RAM's read address at -88 to -90 ps, as in top-G's tree.
- Global route with repair, 1,065: no overflow on any layer (24.04% of 5.65 million tracks, 936,095 um). In f32
  at SS, setup read -354.9 ps before repair, +5.3 ps at the end of ``repair_timing`` and -85.2 ps (TNS -7.50 ns)
  after the incremental global route of the repaired nets, with hold at -54.2 ps; top-G read -353.7, +5.1 and
  -32.3 ps (hold -40.5 ps) at the same three points. Under the committed grid M6 has 4% fewer tracks than under
  top-G's (869,261 against 906,098) and M7 6% fewer, and M6 is 27.0% used (top-G 25.9%).

- Detailed route at 10 threads, 4,062 s (the router 64.6 minutes, peak 31.0 GB): markers 43,457, 10,836, 8,837,
  465, 9, 1, 1 and 0 over eight passes; 793,354 um of wire and 924,796 vias; no antenna violation. top-K's full
  route ended at 0 markers in 66 minutes, top-G's at 161 after 3 hours 25 minutes.

- Repair sessions on the routed database, each reading an extraction made in a session of its own (extraction
  44 to 47 s). The f32 TT session (353 s) split two tie nets and added 19 cells. The f32 SS session read the
  routed database before repair and then repaired 647 slew misses (609 buffers on 615 nets), took setup to
  +21.3 ps on its estimate and hold to +12.1 ps (35 hold buffers), 779 cells and 1,747 nets to route in all:

  .. code-block:: text

      routed f32 TT: setup 116.9 ps, hold -50.9 ps, 540 slew or capacitance violations
      routed f32 SS: setup -166.5 ps, hold -55.7 ps, 1153 slew or capacitance violations

  top-K's routed database read -95.3 ps and 11,674 slew or capacitance misses at the same point, top-N's 1,153.
  Then f16 SS (setup +128.7 ps, hold -96.0 ps, 7 slew or capacitance misses before repair; 1 cell added). The
  run was stopped by hand at 10:12 UTC during the scan_shift SS session (setup +4,244.6 ps, hold -83.5 ps before
  repair), to leave time to record it, so the three FF sessions, the repair route, the spot, fix and final stages,
  the two sign-off runs of the target and the own checks did not run.

Drop analysis of the committed grid
-----------------------------------

The detailed route's database was copied, and the final stage's script was run on the copy in a scratch session
(paths changed, nothing else; the grid stage had already placed the in-between M8 and M9 straps, and 544,737 filler
cells went in). On that database, which lacks the repair sessions' cells (798 by the end of the f32 SS session):

``signoff run`` with the committed configuration and [files] odb pointing at the copy,
``--only power,ir -j 2 --out build/signoff_topn_ir`` (800 s):

.. code-block:: text

    PASS  power        8 of 8 items passed, 523 s
    FAIL  ir           0 of 2 items passed, 800 s
            fail drop/VDD: 4.7083 % (at most 2), 33 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.5209 % (at most 2), 24.6 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    figures: power_mw=151.83

``make ram-drop`` on the same database and that run's instance powers, the partitions at octet-10's 13.41 mW
(152 s):

.. code-block:: text

    ram_drop VDD: 2.06% with 607626 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 80 feed points
    ram_drop VSS: 2.19% with 607626 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 65 feed points
    CHECK ram_drop FAIL 2.19% 2%

The worst VDD point of the own check is the deskew RAM of slice 5 (141.2, 113.3 um), the worst VSS point the
supply pin of ``u_octet0`` (45.0, 51.6 um).

=========================================== ================== ==================
Drop, VDD / VSS                             top-L (top-G grid) top-N (committed)
=========================================== ================== ==================
sign-off, RAMs at their Liberty power       3.58% / 3.90%      4.71% / 3.52%
own check, RAMs at 3 and 1.5 mW             2.56% / 3.29%      2.06% / 2.19%
=========================================== ================== ==================

The committed grid takes the own check's drop down by a fifth on VDD and a third on VSS, to within 0.2 points
of the 2.0% limit, but not to the 1.78% / 2.37% of the scratch analysis of top-J. With the context RAMs at their
Liberty power of 5.51 mW, sign-off's VDD drop at context RAM 0 rises from 3.58% to 4.71%; the cause was not
analysed in this run.

Sign-off's adders, tried again
------------------------------

A copy of the configuration with ``macro_mw.fakeregfile_64x64 = -0.40`` and ``macro_mw.fakeregfile_32x46 = -4.01``
under [power] (the requirements' 3 and 1.5 mW less the RAMs' Liberty power) passes ``signoff validate``. Run with
``--only power,ir -j 2`` on top-N's placed database, both checks stop with "extraction found no routed net"; on
its routed database, after 471 s:

.. code-block:: text

    ERROR power        0 of 1 items passed, 471 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

signoff 1.6d thus still refuses an adder below zero at run time, and the ir row stays a ``tool:`` row.


The top to sign-off, resumed
----------------------------

The same build folder survived to the next session, and ``make signoff`` was started again at 11:05 UTC on
2026-12-26, on a clean tree at commit 7d76e23 (the flow files as at 42427ad). The stage hashes took every finished
stage as up to date, the partition and its views included, and the run went on from the scan_shift SS repair
session. Every stage that it ran below had read its scripts before any of them changed in the working tree.

- Repair sessions, 440 to 470 s each after a 38 to 44 s extraction:

  .. code-block:: text

      routed scan_shift SS: setup 4244.6 ps, hold -83.5 ps, 7 slew or capacitance violations
      eco: 4 cells added, 8 nets to route
      routed f32 FF: setup 210.3 ps, hold -65.8 ps, 4 slew or capacitance violations
      eco: 1082 cells added, 2150 nets to route
      routed f16 FF: setup 334.2 ps, hold -59.5 ps, 4 slew or capacitance violations
      eco: 21 cells added, 42 nets to route
      routed scan_shift FF: setup 4434.3 ps, hold -70.9 ps, 4 slew or capacitance violations
      eco: 29 cells added, 58 nets to route

- Repair route (a fresh global route and a full detailed route of every signal net, clock nets included), 5,661 s at
  ten threads, peak 32.5 GB: 3,918 nets without wires at its start; markers 42,581, 10,711, 8,597, 494, 45, 26, 19,
  19, 10 and 0 over ten passes; 806,168 um of wire and 944,384 vias.
- Spot stage: no net against a macro among the markers (6 s). Fix stage: no session named, so the spot stage's
  database passed on. Final stage 15 s (535,318 fillers), GDS 25 s, picture 12 s
  (``doc/figures/deskew_station_routed.png``, which showed top-N until top-O's run replaced it).
- Stage reports of the final database, 412 to 523 s each:

  .. code-block:: text

      6_final f32 SS: setup wns -184.5 ps, tns -14631.4 ps, hold wns -1.9 ps, tns -1.9 ps, 224 slew and 0 capacitance violations
      6_final f16 SS: setup wns 78.7 ps, tns 0.0 ps, hold wns -1.9 ps, tns -1.9 ps, 224 slew and 0 capacitance violations
      6_final scan_shift SS: setup wns 4272.0 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps, 224 slew and 0 capacitance violations
      6_final f32 FF: setup wns 156.5 ps, tns 0.0 ps, hold wns -17.2 ps, tns -60.5 ps, 123 slew and 0 capacitance violations
      6_final f16 FF: setup wns 295.0 ps, tns 0.0 ps, hold wns -17.2 ps, tns -60.5 ps, 123 slew and 0 capacitance violations
      6_final scan_shift FF: setup wns 4384.7 ps, tns 0.0 ps, hold wns -8.5 ps, tns -35.2 ps, 123 slew and 0 capacitance violations

- The partition's ``signoff run`` in the target (octet-11): SIGNOFF PASS, 27 checks passing, as octet-10.
- The top's ``signoff run``: to overlap the six stage reports, the target's command for the top was started by
  hand as soon as the GDS was written, with ``--record`` and its own folder
  (``signoff run signoff/deskew_station.toml -j 6 --record --out build/signoff_topn``), and the target was stopped
  when it reached the same command, so that it did not run twice. 5,717 s:

  .. code-block:: text

      OPEN  ir           0 of 2 items passed, 2058 s
              fail drop/VDD: 4.7197 % (at most 2), 33 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
              fail drop/VSS: 3.5304 % (at most 2), 24.7 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
      OPEN  electrical   10 of 19 items passed, 2585 s
              fail slew/f32/SS: 224 pins over; worst u_clock_root.u_pll_gate.u_icg/SE 0.6535 ns (at most 0.32), _059252_/A 0.6531 ns
      OPEN  slack        54 of 63 items passed, 2588 s
              fail setup/f32/SS: -0.18446 ns (at least 0), u_deskew_engine.u_lane_events.pending_valid[20]$_SDFF_PN0_/QN to
                  u_deskew_engine.u_context_ram1.u_macro/raddr_in[4]; 331 of 23624 endpoints miss, by 14.64 ns in all
              fail hold/f32/FF: -0.017175 ns (at least 0), scan_in[125] to u_octet3/scan_in[9]; 10 of 23584 endpoints miss, by 0.06054 ns in all
              fail hold/scan_shift/FF: -0.008535 ns (at least 0), slice[6].u_slice.stage_word[56]$_DFFE_PP_/QN to
                  slice[6].u_slice.stage_word[34]$_DFFE_PP_/SI; 8 of 22475 endpoints miss, by 0.0352 ns in all
      PASS  routing      6 of 6 items passed, 3344 s
      PASS  drc          3 of 3 items passed, 3829 s
      PASS  mutants      2 of 2 items passed, 4069 s
      FAIL  clocks       20 of 24 items passed, 5711 s
              fail port_skew/f32/SS/core_pll: 0.052607 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.5248, mean 0.5774
              fail slew/f32/TT: 66.75 ps (at most 60), slice[7].u_slice.stage_word[48]$_DFFE_PP_/CLK; 1 of 10450 pins over
              (the same clock-pin slew in f16 and scan_shift at TT)
      figures: ... cell_area_um2=9849.6 wire_length_um=8.0617e+05 power_mw=152.4 period_ns=1 setup_slack_ns=-0.18446 hold_slack_ns=-0.017175 ...
      SIGNOFF FAIL deskew_station (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

  Hold also misses at SS and TT by 1.9 and 10.8 ps on the same scan input. Against top-L, the same flow's stages on
  top-G's grid: setup -184.5 ps on 331 endpoints (top-L -155.0 ps on 116), hold -17.2 ps (-10.0 ps), 224 slew misses
  (211), and a clock check that fails, where top-L's passed (46.0 ps of clock-pin slew, port skew 48.2 ps). The route
  after the repair sessions routes the clock nets again, as in top-M, and this time one leaf pin of the tree came out
  over the limit. The worst setup paths end at the context RAMs' read address and write data, as at the hold stage,
  where the hold sessions at FF had put delay cells on paths that are critical at SS; top-O
  (runs/deskew_station_top_o.rst) removes that cause at the hold and global-route stages. The f32 FF repair
  session on the routed database added 1,082 cells for a hold miss of -65.8 ps, with the same one-corner view of
  setup; what they cost at SS was not measured.

Own checks on top-N
-------------------

``make own-checks`` with ``TOP_SIGNOFF=build/signoff_topn`` (the top's sign-off folder above) and the partition's
from the target's run, ``CHECK_JOBS=2``; ram-drop, clock-slew, scan-shift-sim, reset-xcheck, utilization and
latency also ran apart, in a second folder, to finish within the session:

.. code-block:: text

    CHECK slvt_share PASS 7.3% 25%                      (top 2,062 of 70,787 cells, 2.9%)
    CHECK clock_insertion FAIL 710/1328/197/212/40ps 600/715/100/350/80ps
    flat_timing f32 SS (max RC): setup WNS -184.5 ps TNS -14637.5 ps at u_deskew_engine.u_context_ram1.u_macro/raddr_in[4]
    flat_timing f32 FF (min RC): hold WNS -8.5 ps TNS -30.3 ps at slice[6].u_slice.stage_word[34]$_DFFE_PP_/SI
    flat_timing scan_shift SS (max RC): hold WNS 33.8 ps; scan_shift FF (min RC): hold WNS 7.0 ps
    CHECK flat_timing FAIL -184.5ps 0ps
    ram_drop VDD: 2.07% with 600142 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 80 feed points
    ram_drop VSS: 2.19% with 600142 cell powers, ... 65 feed points
    CHECK ram_drop FAIL 2.19% 2%
    CHECK clock_slew PASS n/a none
    CHECK scan_shift_sim PASS 0mismatches/164chains/0untraced 0mismatches/0untraced
    CHECK reset_xcheck PASS 0unknown 0unknown
    CHECK utilization FAIL -27.3pt +-5pt
    CHECK latency PASS 14.87cycles 24cycles

``make idle-power`` ran the partition's two power runs (22.45 mW at full load, 0.49 mW idle) and the top's
full-load run (209.53 mW), and was stopped at the start of the top's idle run to end the session. In the next
session the top's idle run was made alone, with the same command and on the same build folder (top-N's final
database and the partition's), and the check's script then read all four reports:

.. code-block:: text

    idle_power lane_octet x4: full load 22.45 mW ..., idle 0.4896 mW ..., 2.2% of its full load
    idle_power deskew_station x1: full load 54.98 mW ..., idle 3.772 mW ..., 6.9% of its full load
    idle_power station: 5.73 mW idle against 144.8 mW at full load
    CHECK idle_power PASS 4.0% 15%
