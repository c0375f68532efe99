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

The partition `lane_octet` is signed off: its `signoff run --record` ends in SIGNOFF PASS on the octet-12 layout at
commit 162fb41 (runs/octet-12-framing-and-search.rst), and again at commit fdffb1d on the same layout rebuilt from an
empty build, with every figure equal (runs/deskew_station_top_u.rst).

The RTL changed at commits 7cced45, 6cbadff and d28b074, after it had been frozen at ef4f89e, to mend four faults
that new testbench runs showed (doc/verification.rst lists the runs, each of which failed before its mend):

- a port that read the word being overwritten in the cycle its lane overflowed;
- a framing error on one lane's ordered set, which misplaced that lane and could leave its descrambler ahead, with
  wrong bytes delivered with their enables high (a framing error now ends the lane's lock);
- one read in a port's new setting in the cycle of a PORT_CFG write;
- lanes that lost lock right after locking when a long search at +300 ppm had filled their FIFO (a search now
  restarts when a FIFO entry has waited four cycles).

The engine's assertion that no port is locked while a restart is pending is back, guarded by a first reset.

The top `deskew_station` is not signed off, and it has not yet been laid out to a final database with the current
RTL. Its latest sign-off record, top-S (runs/deskew_station_top_s.rst), is of the RTL before these commits and of
the octet-09 partition; its figures below are kept for reference. top-U, built by `make top-views` from an empty
build on the RTL and flow of commit fdffb1d (runs/deskew_station_top_u.rst), reached f32 SS setup +0.9 ps and hold
-32.5 ps after the global route's repair, with no overflow, and a detailed route with no marker. On the routed wires
its f32 SS repair session read setup -73.6 ps and 1,658 slew or capacitance misses, and the seven sessions added
1,417 cells. The route after them was stopped when the session's time ran out, so its final stage, hand-off views and
sign-off run have not been reached. top-T (runs/deskew_station_top_t.rst) is the earlier attempt on the RTL of
commit 6cbadff.

top-S's `signoff run --record` ended in SIGNOFF OPEN, every failing item on its pending row: setup -174.1 ps in f32 SS
(285 endpoints, 22.57 ns in all), 33 slew misses at SS, worst 0.53 ns on a scan-enable net, and drop 4.73% / 3.54%.
Routing, LVS, DRC, parasitics and clocks passed, and hold passed in every mode and corner. top-S was built stage by
stage from top-R's database (runs/deskew_station_top_r.rst), with f32 SS, f32 FF and f32 SS sessions, the slew split
(`split.tcl`), the hold patch (`hold_patch.tcl`), a last f32 SS session and a route that keeps every untouched wire.
Its steps had reached +21.8 ps of setup on their estimates, and the route then took the nets that they had touched
at 1.9 times their pin spread. top-Q, which routes every signal net again, read -100.4 ps with no opens, and its flow
is still the committed default of the fix stage.

`make signoff` has not run through in one go: by the stage times of octet-12 and top-U (about two and a half hours
for the partition and four for the top up to its repair sessions) it needs about nine hours, more than one working
session here.

Top figures below come from top-S unless the row says otherwise, with earlier runs beside them. The SRAMs have a
typical-only timing view, so every timing figure that involves them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` on octet-12's sign-off run |
| Setup, partition, every mode and corner | met | +127.6 ps (f32 SS); octet-09 +124.4 ps | partition sign-off run (octet-12; octet-09) |
| Hold, partition, every mode and corner | met | +10.0 ps (scan_shift FF); f32 and f16 +13.3 ps (FF); octet-09 +5.0 and +10.9 ps | partition sign-off run (octet-12; octet-09) |
| Setup and hold, top, every mode and corner | met | setup -174.1 ps in f32 SS (285 endpoints, 22.57 ns in all) inside the engine, from `u_engine_pipeline.write_stage_port[3]` to `u_engine_pipeline.read_pointer[29]`; hold met in every mode and corner. top-R (20 opens): setup -81.3 ps (139 endpoints), hold -10.4 ps at FF from `scan_in[122]` into `u_octet3`. top-Q: setup -100.4 ps (342 endpoints, 13.83 ns), f16 +21.8 ps, hold -11.0 ps at FF in f32 and f16, -1.6 ps in scan_shift FF. top-O: setup -171.9 ps (312 endpoints, 18.03 ns), hold -21.1 ps at FF in every mode. top-N: setup -184.5 ps, hold -17.2 ps. top-L: setup -155.0 ps (116 endpoints), hold -10.0 ps. top-M: setup -90.2 ps, hold -33.9 ps. top-K: setup -1,008.2 ps | top-S sign-off run; top-R, top-Q, top-O, top-N, top-L, top-M and top-K sign-off runs |
| Top routing | no marker, no short | none: routing, LVS and DRC pass (top-Q, top-O, top-N and top-L the same; top-R: 20 open nets, routing, LVS and parasitics fail) | top-S sign-off run; top-R, top-Q, top-O, top-N and top-L sign-off runs |
| Clock-pin slew at TT, top | at most 60 ps | 47.9 ps (top-R 47.9 ps, top-Q 44.1 ps, top-O 48.0 ps, top-L 46.0 ps; top-M: 139.3 ps on one leaf net, a fail; top-N: 66.75 ps on one leaf pin, a fail) | top-S sign-off run; top-R, top-Q, top-O, top-L, top-M and top-N sign-off runs |
| Port skew, top | 5% of the period | passes in every mode and corner: core_pll 26.5 ps at most (limit 50, f32 SS), `ll_phase` 23.2 ps in f16 SS; core_div2 26.6 ps (limit 100); scan_clk 34.9 ps (limit 500). top-Q: core_pll 27.1 ps; top-R: 26.1 ps. top-O: core_pll 67.7 ps at the `ll_phase` register, a fail; top-N: 52.6 ps at the same register, a fail; top-L: 48.2 ps | top-S sign-off run; top-R, top-Q, top-O, top-N and top-L sign-off runs |
| Top power | reported only | 152.7 mW at TT, the RAMs at their Liberty power (top-Q and top-R 152.6 mW; top-L, top-N and top-O 152.4 mW) | top-S sign-off run; top-R, top-Q, top-L, top-N and top-O sign-off runs |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 190.8 ps mean at the port registers at SS (octet-09 192 ps); the tree's late arrivals 213.0 to 227.0 ps at SS | partition sign-off run (octet-12, clocks), clock tree stage log (octet-12) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 186.8 ps mean at the port registers at SS (octet-09 187 ps); the tree's late arrivals 204.1 to 216.6 ps at SS | partition sign-off run (octet-12, clocks), clock tree stage log (octet-12) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 718.8 ps, skew 183.8 ps; f16: 1,350.6 ps, skew 189.3 ps, the latest sink in slice 8, the earliest a partition synchronizer; pclk 212.4 ps, skew 40.1 ps. top-Q: 721.0 ps and 1,348.5 ps, skew 183.1 and 188.7 ps. top-O: 727.8 ps and 1,261.6 ps, skew 187.8 and 193.5 ps; top-N: 710 ps and 1,328 ps, skew 197 ps; top-L: 701.0 ps and 1,253.4 ps, skew 180.7 and 179.4 ps | `make clock-insertion` on top-S, top-Q, top-O, top-N and top-L |
| SLVT share | at most 25% | 7.3% partition, 3.0% top (2,128 of 71,331 cells; top-Q and top-L 3.0%, top-N and top-O 2.9%) | `make slvt-share` on octet-09, top-S, top-Q, top-L, top-N and top-O |
| Idle power against full load | at most 15% | station 4.0% on top-N (5.73 mW against 144.8 mW; partition 2.2%, top's own logic 6.9%); top-J 3.9% | `make idle-power` on top-N and octet-09, its last run resumed alone (runs/make-signoff-clean.rst); on top-J; not run on top-K, top-L or top-M |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.12% (octet-09 0.14%); top-S 4.73% on VDD, 3.54% on VSS with the RAMs at their Liberty power, the nearest sign-off takes, worst at the context RAMs; 2.08% / 2.19% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them). top-Q, top-O and top-N the same to 0.01 pt; top-L, on an earlier grid, 3.58% / 3.90% and 2.56% / 3.29% | partition sign-off run (octet-12); top-S sign-off run and `make ram-drop` on top-S; top-Q, top-O, top-N and top-L the same |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 35,153 synthesized, 38,666 placed (octet-09: 34,975 and 38,648) | partition sign-off run and final database (octet-12) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 71,331 placed (top-Q 71,136, top-L 70,966, top-N 70,787, top-O 70,734) | `make slvt-share` on top-S; top-Q and top-L sign-off runs; `make slvt-share` on top-N and top-O |
| RTL coverage | 90% lines and branches | partition 100% lines, 99.1% branches (223 of 223, 116 of 117); top 100% and 99.5% (906 of 906, 440 of 442) | sign-off coverage (octet-12; top at commit 6532840) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30, 19 of 20; top 26 of 30, 17 of 20 (25 of 30 at commit 162fb41, before the `resets` check of 6532840) | sign-off mutants (octet-12; top at commits 162fb41 and 6532840); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on octet-09, top-S, top-Q, top-L and top-N |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples (4,882 in f32, 4,968 in f16) | `make reset-xcheck` on the RTL of commit 4d196cf |

Closed: specification, interface and review table; the reference model and its vectors (regenerated with gap-free
training); the RTL at full size with the four mends; the testbench, whose 21 bench items pass under `signoff run
--only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode constraints of both levels, which pass
`signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-12); `make top-views`, whose abstract, netlist
and f32 SDC steps ran on top-T's grid database (its SPEF and Liberty steps need a routed database and have not run).
The Murphi models of the engine protocol follow the current RTL, in which a framing error ends the lane's lock, and
pass `make model THREADS=2` (5.3 and 2.8 million states in 84 s and 186 s), the engine model with the settings
change that drops a pass at S1. The project's own checks each fail on a bad
input (`make own-checks-selftest`, doc/verification.rst).

On top-S, the last top layout with a sign-off run (earlier RTL), 26 sign-off checks pass, among them routing, LVS,
DRC, parasitics and clocks, and slack, electrical and ir stay open on their pending rows; SLVT share (3.0%), scan
shift (164 chains, 0 mismatched bits) and clock slew pass; `clock-insertion`, `ram-drop` and utilization fail
(above); flat timing reads setup -174.1 ps in f32 SS, as sign-off does, and meets hold in every mode at SS and FF
(+10.6 ps inside `u_octet3`). Idle power (4.0%) last ran on top-N and passes; latency and the four-state reset check pass on the current RTL.
The top-L to top-Q results are in their run records.

Open (each top item in signoff/pending with its figure, for top-S):

- The top on the current RTL: top-U has reached the repair sessions after its detailed route; the route after
  them, the final stage, the hand-off views and the sign-off run remain. The pending rows still describe top-S.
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
- The top's mutant draw catches 26 of 30, one above the bar, and one of its survivors (`port_lanes.sv:58`) is
  equivalent but proved so only in some runs, so the result sits at the bar (doc/verification.rst).
- The bench's `skew` run fails with `+seed=2`, `+seed=7` and `+seed=8` in its late-event section (port 11 pairs SKPs
  nine blocks apart). The cause is the section's stimulus, not the engine, and the bench is not yet mended
  (doc/verification.rst).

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
