# Dornoch-DSK receive deskew station

The receive deskew and unstriping station of a 32-lane PCIe 5.0 switch station, in ASAP7 at a 1.0 GHz core
clock. It takes four PHY octets of 32-bit PIPE receive data, finds the 128b/130b block boundaries of every lane,
descrambles, removes the lane-to-lane skew of up to 16 ports (x2 to x16, with lane reversal) in 16 two-port deskew
RAMs, and delivers each port's bytes in port order on a 1,024-bit bus to the link layer. It is built as two
hardened levels: the partition `lane_octet` (four copies, one per octet) and the top `deskew_station`, which holds
the deskew RAMs, the shared deskew engine with its two context RAMs, the unstriping network, the APB registers and
the clock root. It is signed off in three modes: f32, f16 and scan_shift.

![Top level after placement](doc/figures/deskew_station_placed.png)

## Status

The partition `lane_octet` is signed off: its `signoff run` ends in SIGNOFF PASS on the octet-09 layout
(runs/octet-09-shift-hold-flow.rst, run on commit 16b34ca with the partition's pending rows removed). `make signoff`
from an empty build has run through, in two parts on the same build folder (runs/make-signoff-clean.rst): started at
commit 42427ad, stopped by hand in the top's repair sessions, and resumed at commit 7d76e23, whose flow files are
those of 42427ad; the top's `signoff run` was started by hand as soon as its GDS existed, to overlap the stage
reports. The partition came out with octet-09's figures and its `signoff run` ends in SIGNOFF PASS each time
(octet-10, octet-11).

The top `deskew_station` is not signed off. Its latest sign-off record is top-S's (runs/deskew_station_top_s.rst).
top-S starts from top-R (runs/deskew_station_top_r.rst): top-Q's repair sessions on top-O's layout, routed by the
route stage in its kept-wire mode, which keeps every wire that no session touched. On top-R's database it ran these
steps: f32 SS, f32 FF and f32 SS sessions; the slew split on the routed wires (`split.tcl`); the hold patch at FF
(`hold_patch.tcl`); a last f32 SS session; then a kept-wire route. It used the scripts of commit 51b17b2 and was
built stage by stage in a scratch folder, not by one `make signoff`.

Its complete `signoff run --record` (figures in runs/signoff.csv) ends in SIGNOFF OPEN: every failing item has its
pending row. Routing, LVS, DRC, parasitics and clocks pass. Hold passes in every mode and corner, and there is no
capacitance miss. Open:

- setup -174.1 ps in f32 SS (285 endpoints, 22.57 ns in all);
- 33 slew misses at SS, worst 0.53 ns on a scan-enable net;
- drop 4.73% / 3.54%.

The steps had reached +21.8 ps of f32 SS setup on their estimates. The kept-wire route then routed the 410 nets that
they had touched at 1.9 times their pin spread, since the kept wires hold the short routes. The worst path runs
through such nets.

top-R read setup -81.3 ps, but with 20 open nets. The setup repair swaps pins, and the sessions did not yet count
those nets as touched, so their kept wires stayed on the old pins; commit 96472b2 fixes this. top-Q, which routes
every signal net again, read -100.4 ps, hold -11.0 ps and 96 slew misses, with no opens. Its flow (f32 TT, f32 SS
and f32 FF, then a route of every signal net) is still the committed default of the fix stage; the split, the hold
patch and the kept-wire route are named on make's command line. top-N, the make signoff run of the earlier flow
(runs/make-signoff-clean.rst), ended in SIGNOFF FAIL with setup -184.5 ps, hold -17.2 ps and 224 slew misses.

Top figures below come from top-S unless the row says otherwise, with earlier runs beside them. The SRAMs have a
typical-only timing view, so every timing figure that involves them is an estimate. RTL freeze is declared at commit
ef4f89e, the last change to `rtl/`; a later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | setup -174.1 ps in f32 SS (285 endpoints, 22.57 ns in all) inside the engine, from `u_engine_pipeline.write_stage_port[3]` to `u_engine_pipeline.read_pointer[29]`; hold met in every mode and corner. top-R (20 opens): setup -81.3 ps (139 endpoints), hold -10.4 ps at FF from `scan_in[122]` into `u_octet3`. top-Q: setup -100.4 ps (342 endpoints, 13.83 ns), f16 +21.8 ps, hold -11.0 ps at FF in f32 and f16, -1.6 ps in scan_shift FF. top-O: setup -171.9 ps (312 endpoints, 18.03 ns), hold -21.1 ps at FF in every mode. top-N: setup -184.5 ps, hold -17.2 ps. top-L: setup -155.0 ps (116 endpoints), hold -10.0 ps. top-M: setup -90.2 ps, hold -33.9 ps. top-K: setup -1,008.2 ps | top-S sign-off run; top-R, top-Q, top-O, top-N, top-L, top-M and top-K sign-off runs |
| Top routing | no marker, no short | none: routing, LVS and DRC pass (top-Q, top-O, top-N and top-L the same; top-R: 20 open nets, routing, LVS and parasitics fail) | top-S sign-off run; top-R, top-Q, top-O, top-N and top-L sign-off runs |
| Clock-pin slew at TT, top | at most 60 ps | 47.9 ps (top-R 47.9 ps, top-Q 44.1 ps, top-O 48.0 ps, top-L 46.0 ps; top-M: 139.3 ps on one leaf net, a fail; top-N: 66.75 ps on one leaf pin, a fail) | top-S sign-off run; top-R, top-Q, top-O, top-L, top-M and top-N sign-off runs |
| Port skew, top | 5% of the period | passes in every mode and corner: core_pll 26.5 ps at most (limit 50, f32 SS), `ll_phase` 23.2 ps in f16 SS; core_div2 26.6 ps (limit 100); scan_clk 34.9 ps (limit 500). top-Q: core_pll 27.1 ps; top-R: 26.1 ps. top-O: core_pll 67.7 ps at the `ll_phase` register, a fail; top-N: 52.6 ps at the same register, a fail; top-L: 48.2 ps | top-S sign-off run; top-R, top-Q, top-O, top-N and top-L sign-off runs |
| Top power | reported only | 152.7 mW at TT, the RAMs at their Liberty power (top-Q and top-R 152.6 mW; top-L, top-N and top-O 152.4 mW) | top-S sign-off run; top-R, top-Q, top-L, top-N and top-O sign-off runs |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 718.8 ps, skew 183.8 ps; f16: 1,350.6 ps, skew 189.3 ps, the latest sink in slice 8, the earliest a partition synchronizer; pclk 212.4 ps, skew 40.1 ps. top-Q: 721.0 ps and 1,348.5 ps, skew 183.1 and 188.7 ps. top-O: 727.8 ps and 1,261.6 ps, skew 187.8 and 193.5 ps; top-N: 710 ps and 1,328 ps, skew 197 ps; top-L: 701.0 ps and 1,253.4 ps, skew 180.7 and 179.4 ps | `make clock-insertion` on top-S, top-Q, top-O, top-N and top-L |
| SLVT share | at most 25% | 7.3% partition, 3.0% top (2,128 of 71,331 cells; top-Q and top-L 3.0%, top-N and top-O 2.9%) | `make slvt-share` on octet-09, top-S, top-Q, top-L, top-N and top-O |
| Idle power against full load | at most 15% | station 4.0% on top-N (5.73 mW against 144.8 mW; partition 2.2%, top's own logic 6.9%); top-J 3.9% | `make idle-power` on top-N and octet-09, its last run resumed alone (runs/make-signoff-clean.rst); on top-J; not run on top-K, top-L or top-M |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-S 4.73% on VDD, 3.54% on VSS with the RAMs at their Liberty power, the nearest sign-off takes, worst at the context RAMs; 2.08% / 2.19% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them). top-Q, top-O and top-N the same to 0.01 pt; top-L, on an earlier grid, 3.58% / 3.90% and 2.56% / 3.29% | partition sign-off run (octet-09); top-S sign-off run and `make ram-drop` on top-S; top-Q, top-O, top-N and top-L the same |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 71,331 placed (top-Q 71,136, top-L 70,966, top-N 70,787, top-O 70,734) | `make slvt-share` on top-S; top-Q and top-L sign-off runs; `make slvt-share` on top-N and top-O |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage (octet-09, top-L, top-N) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | sign-off mutants (octet-09, top-L, top-N); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on octet-09, top-S, top-Q, top-L and top-N |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size, frozen at ef4f89e; the testbench, whose runs pass under
`signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode constraints
of both levels, which pass `signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-09). On top-L, 26
sign-off checks pass, among them structure, crossings, equivalence, gate simulation, placement, grid, power,
routing, LVS, DRC, sdc, constrained, exceptions, clocks (clock-pin slew and port skew) and levels (the GDS carries
the signed-off partition). The project's own checks each fail on a bad input (`make own-checks-selftest`,
doc/verification.rst); on top-L, flat timing agrees with sign-off's setup, scan shift and SLVT share pass, and
`ram-drop` and `clock-insertion` fail (above). On top-N, SLVT share, scan shift, the four-state reset check and
latency pass, and `ram-drop`, `clock-insertion` and utilization fail; flat timing reads setup -184.5 ps in f32 SS,
as sign-off does, and hold -8.5 ps at FF inside a slice's scan path. Idle power passes on top-N (4.0%) and passed on
top-J (3.9%); it was not run on top-K, top-L, top-M or top-O. On top-O, 25 sign-off checks pass, the same as on
top-L less clocks (port skew), and SLVT share passes (2.9%); `clock-insertion`, `ram-drop` and utilization fail
(above); flat timing reads setup -171.9 ps in f32 SS, as sign-off does, and hold -17.6 ps at FF inside a slice's
scan path; clock slew passes, with no clock-slew limit in the SDC; scan shift (164 chains, 0 mismatched bits) and
the four-state reset check pass. On top-Q, 25 sign-off checks pass, and every clocks item passes (the check failed
only on its pending row, now removed); SLVT share (3.0%), scan shift (164 chains, 0 mismatched bits) and clock slew
pass; `clock-insertion`, `ram-drop` and utilization fail (above); flat timing did not finish on top-Q (its f32
sessions read setup -100.4 ps in f32 SS, as sign-off does), so it has no verdict there. On top-S, 26 sign-off
checks pass, among them routing, LVS, DRC, parasitics and clocks, and slack, electrical and ir stay open on their
pending rows; SLVT share (3.0%), scan shift (164 chains, 0 mismatched bits) and clock slew pass, `clock-insertion`,
`ram-drop` and utilization fail (above); flat timing reads setup -174.1 ps in f32 SS, as sign-off does, and meets
hold in every mode at SS and FF (+10.6 ps inside `u_octet3`); idle power, latency and the four-state reset check
were not run on top-S.

Open (each in signoff/pending with its figure):

- Top timing (top-S): setup -174.1 ps in f32 SS on 285 endpoints (22.57 ns in all), the worst inside the engine
  from `u_engine_pipeline.write_stage_port[3]` to `u_engine_pipeline.read_pointer[29]`; hold passes in every mode
  and corner. Each round of repair reaches positive setup on its estimates (top-Q's sessions +20.4 ps, top-S's steps
  +21.8 ps), and the route after it loses that:
  - top-Q routed every signal net again and read -100.4 ps. Its 982 touched nets were routed at 1.31 times their pin
    spread.
  - top-R's kept-wire route of the same sessions routed those nets at 1.62 times. It read -81.3 ps, on a layout with
    20 open nets.
  - top-S's kept-wire route routed its 410 touched nets at 1.9 times and read -174.1 ps. Its worst path runs through
    three of them.

  The steps time a touched net on its Steiner tree, and the kept wires hold the short routes
  (runs/deskew_station_top_s.rst). Still to try: estimating touched nets for the detour that the route gives them,
  or freeing the kept wires beside them, judged at global route before the detailed route.
- Top electrical (top-S): 33 slew misses at SS (20 at TT, 33 at FF), the worst 0.53 ns on the scan-enable net of the
  clock root's synchronizers, which the split gave three buffers; no capacitance miss. top-R had 67 and top-Q 96.
  The sessions' `repair_design` times each net that it visits on its placement estimate, so it leaves nets whose
  routed wire is far more resistive than their Steiner tree. The split (`split.tcl`) reads the routed wires instead.
- The port balance (commit 9a793a3) closed core_pll port skew (27.1 ps, limit 50) and took 106.5 ps of f16 setup
  slack from the root registers' worst path (`pll_select` into the PLL clock gate's enable), which passed by 21.8
  ps on top-Q and passes by 18.5 ps on top-S.
- Top IR drop, with a `tool:` row in signoff/pending: the requirements take each 64x64 RAM at 3 mW and each 32x46
  RAM at 1.5 mW, but `signoff` adds its `macro_mw` to a RAM's Liberty power (3.40 and 5.51 mW on the workload) and
  refuses an adder below zero (tried again with signoff 1.6d on top-N's routed database, three times on top-O's final
  database and once on top-R's, the last after 556 s: the ir check stops at run time, although `signoff validate`
  passes the adders), so its drop check takes the RAMs above those figures (top-L: 3.58% / 3.90%). The own check `make
  ram-drop` stands in for that point and reads 2.56% / 3.29% on top-L. top-N, on the committed grid (M6 straps in
  between over the partitions, M6 and M7 over the RAMs), gives 2.07% / 2.19% in `ram-drop` on its final database,
  worst at slice 5's RAM and at `u_octet0`'s VSS pin, and 4.72% / 3.53% in sign-off's check, worst at the context
  RAMs (runs/make-signoff-clean.rst); top-O, top-Q and top-S read the same in sign-off's check (top-S 4.73% / 3.54%,
  and 2.08% / 2.19% in `ram-drop`). All still miss 2.0%.
- Flat core_clk insertion and skew miss the plan's 600 ps and 100 ps (see the table); utilization misses at the top
  (24.7% against 52%), set by the RAM row.
- `make signoff` ran through only in two parts on one build folder, stopped once by hand and resumed; by its stage
  times it needs about eleven hours in one go, and about two and a half more with the fix stage's second round, more
  than one working session here. top-R and top-S were built stage by stage in scratch, from top-Q's sessions.

## Documents

- `doc/specification.rst`: function, pipeline and latency, clocks and modes, resets, shared engine, physical plan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: what chip integration provides and can rely on
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them
- `protocol/README.rst`: the Murphi models of the engine protocol
- `model/README.rst`: the reference model; `tests/cases/README.rst`: its generated vectors
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the machine's OpenROAD, OpenSTA, Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Python 3, and the installed sign-off
command `signoff`, which is the project's sign-off. `make model` also needs Debian's `rumur`.

## Building

`build/` holds every result. Stages rerun when the content of their inputs changes.

| Target | What it does |
|---|---|
| `bash .ci/run` | the test command: reference-model self-check, `signoff run --only lock,design,bench` and then the coverage and mutant checks on both levels, the partition's flow through placement and the top's synthesis, the floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | `signoff run --only coverage,mutants` on both levels |
| `make octet-place`, `make top-place` | synthesis to detailed placement of each level |
| `make octet-views`, `make top-final` | each level to its routed database and GDS (the partition with its views for the top) |
| `make top-views` | the top's hand-off views from its final database: GDS, abstract LEF, netlist, SPEF, a Liberty model per corner and the SDC of each mode as the timer resolved it (`build/deskew_station/handoff`) |
| `make signoff` | both levels to GDS with the top's hand-off views, `signoff run` on each, then `make own-checks` |
| `make early` | `signoff run --early` on both levels |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure |
| `make own-checks-selftest` | each own check on a bad input, passing only when the check fails |
| `make model` | the Murphi protocol models (outside CI) |
