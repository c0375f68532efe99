Top ECO with a fresh global route before the full route (top-L)
===============================================================

top-L is top-K's repair sessions (the ECO of commit b3d50e3 on top-G's routed database, runs/deskew_station_top_k.rst)
routed again by the route script of commit 2bbc918, which begins with a fresh global route of every net. Its route
and a first reading of its extraction are in the top-K record. The grid, placement, tree and route stages of top-G
are not rebuilt, so this layout keeps top-G's grid below M8, with the partitions' views and GDS of octet-09.

Stages
------

- Route (``make top-eco -o top-route``): 10 passes in 4,795 s at 10 threads, peak 31.9 GB, 0 markers.
- Spot (``make top-spot -o top-eco``): no marker against a macro; the database passes on.
- Fix: not run. The fix stage of commit 0f43591 (one repair session with an incremental route) had stopped on
  DRT-1231 in top-K; top-L's final stage read the spot stage's database directly (copied to ``5_fix.odb``, then
  ``make top-final -o top-fix``). The fix stage is now a second round of the repair sessions with the same fresh
  route (commit b14110b), which runs on top-L as top-M.
- Final: fill, the M8 and M9 mesh straps in between, GDS. Its f32 SS stage report reads setup -155.0 ps (TNS
  -4.50 ns), hold +15.2 ps, 211 slew misses and no capacitance miss; the other stage reports were not run, since
  sign-off followed at once.

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 8 --record --out build/signoff/deskew_station`` on the final database
and GDS of top-L, configuration and flow files at commit b14110b (figures in commit 11dde79), every check, 4,081 s:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1570 s
            fail drop/VDD: 3.5794 % (at most 2), 25.1 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.899 % (at most 2), 27.3 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    OPEN  electrical   1 of 19 items passed, 1756 s
            fail slew/f32/SS: 211 pins over; worst place9219/A 0.8084 ns (at most 0.32), u_clock_root.u_pll_gate.u_icg/SE 0.6469 ns (at most 0.32)
            fail capacitance/f32/SS: 1 pins over; worst hold18757/Y 23.75 fF (at most 23.04)
            fail slew/f32/TT: 99 pins over; ...  fail slew/f32/FF: 100 pins over; ... (the same in f16 and scan_shift)
    OPEN  slack        58 of 63 items passed, 1757 s
            fail setup/f32/SS: -0.15497 ns (at least 0), slice[2].u_slice.write_pointer[3]$_SDFF_PN0_/QN to u_read_schedule.record_reversed[2]$_DFFE_PP_/D; 116 of 23624 endpoints miss, by 4.461 ns in all
            fail output_setup/f32/SS: -0.019959 ns (at least 0), u_unstripe.segment[5].u_segment.segment_data[126]$_DFFE_PP_/QN to scan_out[31]; 1 of 1355 endpoints miss
            fail hold/f32/FF: -0.010048 ns (at least 0), u_octet1/lane_data[11] to slice[8].u_slice.low_word[11]$_DFFE_PP_/D; 13 of 23584 endpoints miss, by 0.04395 ns in all
            fail hold/f16/FF: the same; fail hold/scan_shift/FF: the same path, 11 endpoints
    PASS  routing      6 of 6 items passed, 3594 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  lvs          7 of 7 items passed, 534 s
    PASS  clocks       24 of 24 items passed, 4081 s
    SIGNOFF OPEN deskew_station (not signed off): 26 passed; open: ir, slack, electrical

Every miss is on the pending list, so the verdict is OPEN, where top-K's was FAIL (its power and ir checks had
stopped on the RAM adders). Against top-K:

- Setup in f32 SS: -155.0 ps on 116 endpoints, 4.46 ns in all (top-K -1,008.2 ps on 1,239, 284.9 ns). The worst
  path runs from a slice's write pointer to the read scheduler. f16 setup is met (+113.3 ps; top-K -38.2 ps). One
  scan output misses output setup by 20.0 ps in f32 SS.
- Hold in scan_shift is met at every corner (top-K -323.9 ps at SS on the APB inputs): the scan clock mux's net
  (``_077839_``), whose 76.3 fF had delayed the APB registers' clock in top-K, is no longer among the capacitance
  misses. Hold misses by 10.0 ps at FF in every mode, on 13 endpoints
  from a partition's ``lane_data`` outputs into the slices' ``low_word`` registers.
- Slew: 211 pins over at SS (top-K 578), worst 0.81 ns (1.50 ns); one capacitance miss of 0.7 fF (8).
- Clocks: clock-pin slew 46.0 ps at TT (limit 60); core_pll port skew 48.2 ps at most (limit 50), in f32 SS.
- Signal wire 802 mm (top-K 884 mm), 935,669 vias, no wire above M7.
- Power 152.4 mW at TT; drop 3.58% on VDD and 3.90% on VSS with the RAMs at their Liberty power, as for top-K.
- Placed cells 70,966 and cell area 9,854.9 um2, as top-K's, since the two share their repair sessions.

Own checks on top-L
-------------------

On copies of the final database and of the sign-off run's folder (``CHECK_OUT=build/checks_l``, ``CHECK_JOBS=1``):

- ``make slvt-share``: PASS, 7.3% in the partition and 3.0% at the top.
- ``make ram-drop``: FAIL, 2.56% on VDD and 3.29% on VSS with the RAMs at 3 and 1.5 mW (the grid is top-G's, as for
  top-K).
- ``make scan-shift-sim``: PASS, 164 chains with no mismatched bit.
- ``make clock-insertion``: FAIL, core_clk 701.0 ps in f32 and 1,253.4 ps in f16 (plan 600 and 715), skew 180.7 and
  179.4 ps (plan 100), from a deskew RAM's write clock (``slice[7].u_slice.u_ram.u_macro/wclk``, the latest) to a
  partition's write-pointer synchronizer (the earliest); pclk 212.4 ps, skew 40.1 ps, from the partition pin.
- ``make flat-timing``: FAIL, setup -155.0 ps in f32 SS (TNS -4.49 ns), as sign-off reads it; hold -8.9 ps at FF in
  f32 and f16 at ``slice[7].u_slice.low_word[63]`` (sign-off -10.0 ps at another endpoint), met in scan_shift.
- ``make idle-power`` was not run on top-L.
