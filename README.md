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
(runs/octet-09-shift-hold-flow.rst, run on commit 16b34ca with the partition's pending rows removed, figures in
runs/signoff.csv). The top `deskew_station` is not signed off. Its layout is top-K (runs/deskew_station_top_k.rst):
the ECO stage of commit b3d50e3, with placement estimates for the nets that the repairs make, and the route of
commit da9168b on the routed database of top-G (flow at commit cf846fb), with the signed-off partition's views and
GDS. A complete `signoff run --record` of top-K (figures in commit f78a35e) ends in SIGNOFF FAIL with 25 checks
passing: routing, LVS, DRC and clocks pass, slack and electrical stay open, and power and IR stopped on the drop
analysis' RAM power, which signoff could not take below the RAMs' Liberty power; both ran again without it (below).
top-K's setup and slew are better than top-J's and still far off: the nets that the repair sessions routed
incrementally were routed on guides of six times their pin spread. The route script now begins with a fresh
global route; its route (top-L) reads -155.3 ps and 215 slew misses in f32 SS on its extraction, before the later
stages and sign-off, which have not run on it. Top figures below come from the top-K run unless the row
says otherwise. The SRAMs have a typical-only timing view, so every timing figure that involves them is an
estimate. RTL freeze is declared at commit ef4f89e, the last change to `rtl/`; a later RTL change needs a reason
from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | setup -1,008.2 ps (f32 SS, 1,239 endpoints) and -38.2 ps (f16 SS, 3), through repair nets routed on detoured guides; output setup met. Hold -323.9 ps in scan_shift SS on APB inputs behind the scan clock mux's detoured net, -1.8 ps at FF in f32 and f16 on three scan inputs (top-J: setup -1,685.3 ps, hold -55.2 ps) | top-K sign-off run |
| Top routing | no marker, no short | none: routing, LVS and DRC pass | top-K sign-off run |
| Clock-pin slew at TT, top | at most 60 ps | 33.5 ps | top-K sign-off run (clocks pass) |
| Port skew, top | 5% of the period | passes in every mode and corner: core_pll 46.6 ps at most (limit 50); in scan_shift the APB crossing's clock arrives 447 ps after the mean (limit 500) | top-K sign-off run |
| Top power | reported only | 152.9 mW at TT, the RAMs at their Liberty power (top-J 203.8 mW, the RAMs at 6.4 and 7.0 mW) | top-K power and IR run |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 707.3 ps, skew 189.1 ps; f16: 1,271.1 ps, skew 187.7 ps, the latest sink a context RAM clock pin, the earliest a partition synchronizer (top-J 707.9 ps and 190.0 ps) | `make clock-insertion` on top-K |
| SLVT share | at most 25% | 7.3% partition, 3.0% top | `make slvt-share` on octet-09 and top-K |
| Idle power against full load | at most 15% | station 3.9% (5.733 mW against 145.6 mW); partition 2.2%, top's own logic 6.8% | `make idle-power` on top-J and octet-09 |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-K 3.60% on VDD, 3.92% on VSS with the RAMs at their Liberty power, the nearest sign-off takes; 2.56% / 3.29% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them) | partition sign-off run (octet-09); top-K power and IR run and `make ram-drop` on top-K |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 70,966 placed | top-K sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage (octet-09, top-K) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | sign-off mutants (octet-09, top-K); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on octet-09 and top-K |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size, frozen at ef4f89e; the testbench, whose runs pass
under `signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode
constraints of both levels, which pass `signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-09).
On top-K, 25 sign-off checks pass, among them structure, crossings, equivalence, gate simulation, placement, grid,
routing, LVS, DRC, sdc, constrained, exceptions, clocks (clock-pin slew and port skew) and levels (the GDS carries
the signed-off partition). The project's own checks each fail on a bad input (`make own-checks-selftest`,
doc/verification.rst); on top-K, flat timing agrees with sign-off's setup, scan shift and SLVT share pass, and `ram-drop` fails
(above). Idle power passed on top-J (3.9%) and was not run again.

Open (each in signoff/pending with its figure):

- Top timing: setup -1,008.2 ps in f32 SS (1,239 endpoints) and -38.2 ps in f16 SS (3 endpoints); hold -323.9 ps
  in scan_shift SS on 85 APB inputs and -1.8 ps at FF in f32 and f16 on three scan inputs.
- Top electrical: 578 slew misses at SS, the worst 1.50 ns, and 8 capacitance misses (9 in scan_shift).
  Both rows have one cause, read from top-K's reports (runs/deskew_station_top_k.rst): 309 nets that the ECO's
  repair sessions made or touched were routed on the guides of the sessions' incremental global routes, 6.3
  times their pin spread on average. The route script now begins with a fresh global route of every net, which
  took those guides to 1.8 times; that route (top-L) ended at 0 markers and reads -155.3 ps and 215 slew misses in
  f32 SS on its extraction, before the spot, fix and final stages and sign-off, which have not run on it. A last repair on the
  routed top (the fix stage) stopped in its incremental route on a pin without access point (DRT-1231) and
  passed the route on unchanged.
- Top IR drop, with a `tool:` row in signoff/pending: the requirements take each 64x64 RAM at 3 mW and each 32x46
  RAM at 1.5 mW, but `signoff` adds its `macro_mw` to a RAM's Liberty power (3.40 and 5.51 mW on the workload) and
  refuses an adder below zero, so its drop check takes the RAMs above those figures (top-K: 3.60% / 3.92%). The own
  check `make ram-drop` stands in for that point and reads 2.56% / 3.29% on top-K, worst at the partitions' supply
  pins; both miss 2.0% with top-G's grid. Up to top-J the adders were the figures themselves, which took the RAMs at
  6.4 and 7.0 mW. The grid stage now has M6 straps in between over the partitions and M6 and M7 over the RAMs, which
  reached 1.78% / 2.37% in a scratch analysis (runs/deskew_station_ir.rst); it needs a top built from its grid.
- Flat core_clk insertion and skew miss the plan's 600 ps and 100 ps (see the table); utilization misses at the
  top (24.7% against 52%), set by the RAM row.
- `make signoff` has not been run through from a clean checkout; the runs above were made stage by stage. The
  committed constraints, placement script and grid (M6 straps in between over the partitions, M6 and M7 over the
  RAMs) are newer than top-G's stages, so `make top-final` rebuilds the top from its floorplan, which has not run.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then `make own-checks` |
| `make early` | `signoff run --early` on both levels |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure |
| `make own-checks-selftest` | each own check on a bad input, passing only when the check fails |
| `make model` | the Murphi protocol models (outside CI) |
