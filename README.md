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

Figures below are from the runs that each row names. top-V's come from commits 71227e6 and 7a77703, top-W's from
its run record (runs/deskew_station_top_w.rst).

The partition `lane_octet` is signed off: `signoff run signoff/lane_octet.toml --record` ends in SIGNOFF PASS on the
octet-12 layout at commit 162fb41 (runs/octet-12-framing-and-search.rst), at fdffb1d on the same layout rebuilt
from an empty build, again at b9b41f4 (runs/deskew_station_top_v.rst), and at 517751e on another rebuild from an
empty build, each time with every figure equal.

The top `deskew_station` is not signed off. The handed-over layout is top-V (runs/deskew_station_top_v.rst), which
`make top-views` builds at the head, as it did at commit 63dc289, from synthesis to the final database and the
hand-off views (GDS, abstract, netlist,
SPEF, a Liberty model per corner and the SDC of each mode). Its `signoff run --record` ends in SIGNOFF FAIL with 25
checks passing, among them routing, LVS, DRC, parasitics, equivalence, crossings, bench, coverage, mutants and gate
simulation. Its failing items are on signoff/pending:

- setup -118.1 ps in f32 SS on 586 endpoints (32.88 ns in all), inside the engine, and -111.5 ps at `scan_out[41]`;
- hold misses of 1.9 to 17.0 ps on two scan inputs (`scan_in[126]` into `u_octet3`, `scan_in[5]` into the
  unstriping);
- core_pll port skew (60.4 ps, limit 50) and clock-pin slew at TT (64.5 ps, limit 60), both at the `ll_phase`
  register alone;
- 179 slew misses at SS, the worst 1.06 ns at the SE pins of the clock root's gates, and 14 capacitance misses;
- drop 3.83% on VDD and 3.45% on VSS with the RAMs at their Liberty power, on `tool:` rows (below). These were read
  with the earlier feed points (80 on VDD, 65 on VSS). The sign-off configuration now places 70 a rail on the
  present die of 384.5 x 178.2 um, and no sign-off run of top-V has read them.

top-W (runs/deskew_station_top_w.rst) ran the fix stage's second round on top-V's routed database: repair sessions
in f32 SS and FF, the slew split by load groups, the rebuild of the `ll_phase` register's clock branch, the tie of the
rails above the partitions and hold patches in every mode. After its kept-wire route, sign-off read hold met in every
mode and corner, 58 slew misses at SS (worst 0.69 ns), one capacitance miss and -77.3 ps of output setup. Setup fell
to -221.0 ps in f32 SS, on a repeater that the f32 SS session's repair inserted for nine loads spread over 138 um,
and the checks clocks, ir, drc, routing and mutants were not read before the build was lost. It is not handed over.
Its own checks read the f16 core_clk insertion at 1,343.4 ps and `make ram-drop` at 2.05% / 1.86%. Its steps stay in
the fix stage and run with `make top-views TOP_FIX_SESSIONS="f32_SS f32_FF split clockport railpatch
holdpatch_f32_FF holdpatch_f16_FF holdpatch_scan_shift_FF holdpatch_f32_SS holdpatch_scan_shift_SS"
TOP_FIX_KEEP=all` (flow/deskew_station/stages.mk).

The RTL changed after it had been frozen at ef4f89e, to mend five faults that new testbench runs or models showed
(doc/verification.rst lists the runs):

- a port that read the word being overwritten in the cycle its lane overflowed (commits 7cced45, 6cbadff);
- a framing error on one lane's ordered set, which misplaced that lane and could leave its descrambler ahead, with
  wrong bytes delivered with their enables high (a framing error now ends the lane's lock, 7cced45);
- one read in a port's new setting in the cycle of a PORT_CFG write (7cced45, d28b074);
- lanes that lost lock right after locking when a long search at +300 ppm had filled their FIFO (a search now
  restarts when a FIFO entry has waited four cycles, 7cced45);
- a PORT_CFG write that widened a port while a slot of the port was at S1, which let an event left on an added lane
  since an earlier narrowing be counted as an error or lock the port on a stale pointer (a settings change now drops
  a pass at S1 as well as at S2, commit 0227dce). The engine's Murphi model finds this fault without the mend and
  passes with it.

The engine's assertion that no port is locked while a restart is pending is back, guarded by a first reset.

`make signoff` has not run through in one go. By the stage times of octet-12 and top-V (about two and a half hours
for the partition and three and a half for the top to its views, then about 50 minutes for the top's sign-off run)
it needs about seven hours, more than one working session here. top-V's stages ran in one `make top-views` on the
partition's build.

The fix stage's steps are not part of top-V's flow. top-S's list runs at commit d28aa15 and top-W's at the head,
each when `make top-views` is given it on the command line (`flow/deskew_station/stages.mk`).

The SRAMs have a typical-only timing view, so every timing figure that involves them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` on octet-12's sign-off run |
| Setup, partition, every mode and corner | met | +127.6 ps (f32 SS) | partition sign-off run (octet-12, at b9b41f4) |
| Hold, partition, every mode and corner | met | +10.0 ps (scan_shift FF); f32 and f16 +13.3 ps (FF) | partition sign-off run (octet-12, at b9b41f4) |
| Setup and hold, top, every mode and corner | met | setup -118.1 ps in f32 SS (586 endpoints, 32.88 ns in all) from `u_engine_pipeline.write_stage_port[3]` to `u_engine_pipeline.load_valid[21]`; f16 and scan_shift setup met; hold -11.0 ps at FF in f32 and f16, -17.0 ps in scan_shift SS, on scan inputs. top-W: setup -221.0 ps, hold met. top-S: setup -174.1 ps (285 endpoints), hold met. top-Q: setup -100.4 ps, hold -11.0 ps | top-V sign-off run; top-W, top-S and top-Q sign-off runs |
| Top routing | no marker, no short | none: routing, LVS and DRC pass | top-V sign-off run |
| Clock-pin slew at TT, top | at most 60 ps | 64.5 ps at the `ll_phase` register, a fail (top-S 47.9 ps) | top-V sign-off run; top-S sign-off run |
| Port skew, top | 5% of the period | core_pll 60.4 ps at the `ll_phase` register in f32 SS (limit 50), a fail; every other clock and register passes (top-S: core_pll 26.5 ps) | top-V sign-off run; top-S sign-off run |
| Top power | reported only | 152.6 mW at TT, the RAMs at their Liberty power | top-V sign-off run |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 190.8 ps mean at the port registers at SS; the tree's late arrivals 213.0 to 227.0 ps at SS | partition sign-off run (octet-12, clocks), clock tree stage log (octet-12) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 186.8 ps mean at the port registers at SS; the tree's late arrivals 204.1 to 216.6 ps at SS | partition sign-off run (octet-12, clocks), clock tree stage log (octet-12) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32 698.6 ps, skew 172.4 ps; f16 1,370.4 ps, skew 178.1 ps, the latest sink in slice 8; pclk 209.7 ps, skew 39.3 ps (top-W: 704.6 and 1,343.4 ps, skew 178.1 and 183.8 ps; top-S: 718.8 and 1,350.6 ps, skew 183.8 and 189.3 ps) | `make clock-insertion` on top-V; on top-W and top-S |
| SLVT share | at most 25% | 7.5% partition; top 3.2% (2,252 of 70,236 cells) | `make slvt-share` on octet-12 and top-V |
| Idle power against full load | at most 15% | station 4.0% on top-N (5.73 mW against 144.8 mW), not run since | `make idle-power` on top-N and octet-09 (runs/make-signoff-clean.rst) |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.12%; top-V 3.83% on VDD, 3.45% on VSS with the RAMs at their Liberty power, the nearest sign-off takes, worst at the context RAMs; 2.56% / 2.08% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them; top-S 2.08% / 2.19%), all with the earlier feed points; top-W 2.05% / 1.86% with the present 70 a rail | partition sign-off run (octet-12); top-V sign-off run and `make ram-drop` on top-V, top-S and top-W |
| Top global-route overflow | none | none (22.76% of 5.76 million tracks used) | top-V global route stage |
| Utilization at the floorplan | 58% partition, 52% top | 57.9% partition; top 24.3% of its core, since the RAM row sets its height | `make utilization` on octet-12 and top-V |
| Partition cells | plan 27,000 | 35,153 synthesized, 38,666 placed | partition sign-off run and final database (octet-12) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,811 synthesized, 70,236 placed | top-V sign-off run |
| RTL coverage | 90% lines and branches | partition 100% lines, 99.1% branches (223 of 223, 116 of 117); top 100% and 99.5% | sign-off coverage (octet-12 at b9b41f4; top-V at bd29690) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30, 19 of 20; top 26 of 30, 17 of 20 | sign-off mutants (octet-12 at b9b41f4; top-V at bd29690); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on top-V |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples (4,882 in f32, 4,968 in f16) | `make reset-xcheck` on the RTL of commit 4d196cf |

Closed: specification, interface and review table; the reference model and its vectors; the RTL at full size with
the five mends; the testbench, whose 21 bench items pass under `signoff run --only lock,design,bench` on both levels;
coverage and mutants on both levels; three-mode constraints of both levels, which pass `signoff run --early`; the
partition, signed off (SIGNOFF PASS, octet-12); the top's layout to its final database and hand-off views (top-V).
The Murphi models of the engine protocol follow the current RTL and pass `make model THREADS=2` (5.3 and 2.8
million states in 84 s and 186 s). The project's own checks each fail on a bad input (`make own-checks-selftest`,
doc/verification.rst).

Open (each sign-off item in signoff/pending with its figure):

- Top timing (top-V): setup -118.1 ps in f32 SS. As on top-Q and top-S, repair reaches positive setup on its
  estimates (the f32 SS session +20.3 ps) and the route after it loses that, since the kept wires leave the touched
  nets long detours. The fix stage's second round (top-W) lost more, -221.0 ps, on a repeater of the f32 SS
  session's `repair_design` whose nine loads spread over 138 um. The split passes over that net, since its worst pin
  slew is 105 ps. The repair sessions can now estimate touched nets at SS with a detour factor
  (`TOP_FIX_DETOUR`, 1.0 by default). On top-V's f32 SS session a factor of 1.31 still met its estimate (+20.2 ps,
  856 cells against 646) and 1.9 did not (-313.2 ps); no route has yet tested either
  (runs/deskew_station_detour_estimate.rst).
- Top hold (top-V): two scan inputs miss by up to 17.0 ps in sign-off's timing after the kept-wire route. The own
  flat timing meets hold in every mode at SS and FF (+0.5 ps at the least); the cause of the difference on these
  ports was not traced. top-W met hold in sign-off, while its flat timing read -70.8 ps at FF in scan_shift from
  `scan_in[97]` into `u_octet2`, also not traced.
- Top clocks (top-V): the `ll_phase` register's clock pin arrives 60.4 ps after the core_pll mean at SS and its
  slew is 64.5 ps at TT. top-S, with the port balance of commit 9a793a3, passed both. top-W's clock branch rebuild
  reached +30.4 ps and 11.5 ps on its estimates at TT, but its sign-off figures were not read.
- Top electrical (top-V): 179 slew misses at SS, the worst 1.06 ns at the SE pins of the clock root's gates (not yet
  traced to their driver), and 14 capacitance misses, the worst two on hold buffers. top-W: 58 slew misses at SS
  (worst 0.69 ns) and one capacitance miss (33.1 fF on a hold buffer).
- Top IR drop, on `tool:` rows in signoff/pending: the requirements take each 64x64 RAM at 3 mW and each 32x46 RAM at
  1.5 mW, but `signoff` adds its `macro_mw` to a RAM's Liberty power (3.40 and 5.51 mW on the workload) and refuses
  an adder of zero or below (tried on top-N, top-O, top-R and again on top-V, where it stopped after 332 s), so its
  drop check takes the RAMs above those figures. The own check `make ram-drop` stands in for that point and reads
  2.56% / 2.08% on top-V (top-S 2.08% / 2.19%) with the earlier feed points, and 2.05% / 1.86% on top-W with the
  present 70 a rail. top-W meets 2.0% on VSS and misses it on VDD.
- On top-V the own checks SLVT share and scan shift pass, clock slew reports itself not applicable (no SDC sets a
  clock-path slew limit), and flat timing (setup -118.1 ps), clock
  insertion (698.6 ps and 1,370.4 ps, skew 172.4 ps, against 600, 715 and 100), utilization (24.3% against 52%, set
  by the RAM row) and `ram-drop` fail. Idle power was not run on top-V or top-W.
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
