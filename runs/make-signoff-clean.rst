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
beside the top's placement (1,431 s): SIGNOFF PASS, 27 checks passing, with the figures of octet-09 to the last
digit:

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

ROUTE_SECTION
