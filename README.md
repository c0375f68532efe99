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
runs/signoff.csv). The top `deskew_station` is not signed off. Its last complete layout with sign-off figures is
top-G (runs/deskew_station_route.rst, flow at commit cf846fb, octet-07 views), routed without ECO; the top's ECO of
this flow (top-H, runs/deskew_station_eco.rst) repairs that database and routes it again, and its figures are
given where its run reached them. The SRAMs have a typical-only timing view, so every timing figure that involves
them is an estimate. RTL freeze is declared at commit ef4f89e, the last change to `rtl/`; a later RTL change needs
a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | top-H: hold met everywhere (+1.8 ps worst, FF); setup -572.3 ps (f32 SS, root-ready synchronizer behind the f16 hold repair's delay cells), -265.1 ps on the core reset fanout, -157.4 ps in f16. top-G, without ECO: setup -108.6 ps, hold -200.2 ps | top-H `signoff run --only slack,...` on a database without its placement check; top-G sign-off run |
| Top routing | no marker, no short | top-G: 161 router markers, 32 DRC items and 2 shorts at the partitions' north pins; top-H: 31 router markers in the top region, none at the partitions | top-G sign-off run; top-H ECO route, runs/deskew_station_eco.rst |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | not measured on the routed top (the own check needs the top's sign-off extraction; last estimate on the placed top 729 ps in f32, skew 183 ps) | `make clock-insertion` on 5_hold.odb |
| SLVT share | at most 25% | 7.3% partition, 3.0% top | `make slvt-share` on both final layouts |
| Idle power against full load | at most 15% | partition 2.2%; top not measured | `make idle-power` (partition only) |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-H 5.08% on VDD, 5.53% on VSS at the deskew RAMs (top-G 13.2% / 19.3%) | partition sign-off run (octet-09); top-H `signoff run --only ...,ir` |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 68,104 routed | top-G sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | `make mutants` on commit 8316b97; survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on both final layouts |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size, frozen at ef4f89e; the testbench, whose runs pass
under `signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode
constraints of both levels, which pass `signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-09).
At the top, structure and crossings pass with the constant port bits and the PHY resets declared, and sdc,
constrained and exceptions pass on top-G. The project's own checks each fail on a bad input
(`make own-checks-selftest`, doc/verification.rst).

Open (each in signoff/pending with its figure):

- Top layout: top-H's final stage stopped on 20 cells that the ECO upsized in place while they were locked
  (fixed in the ECO, commit 037855d, not yet run), and its full route left 31 router markers in the top region
  (runs/deskew_station_eco.rst). The partitions' north-edge markers, DRC items and shorts of top-G are gone from
  top-H's route. No top GDS carries the signed-off partition, so levels, DRC and LVS stand on top-G.
- Top timing: on top-H hold is met in every mode, but setup misses by 572.3 ps in f32 where the f16 hold repair
  put delay cells behind the root-ready synchronizer's source flop; that crossing is to be taken as asynchronous
  with a written reason instead. 254 slew misses remain at f32 SS, the worst on the reset ports' synchronizers.
  Clocks fail on top-G: port skew of the root-ready synchronizer's flop and of `ll_phase`, and 161 clock pins over
  60 ps of slew at TT.
- Top IR drop: 5.08% / 5.53% on top-H with the in-between M8 and M9 straps and the bump pads (13.2% / 19.3% on
  top-G); the denser M7 straps (4.7% in a trial, runs/deskew_station_ir.rst) take a top built again from its grid
  stage, and the RAM row needs denser M6 and M7.
- Own checks on the routed top: flat timing, clock insertion and skew, and idle power have not run on it;
  utilization misses at the top (24.7% against 52%), set by the RAM row.
- `make signoff` has not been run through from a clean checkout; the runs above were made stage by stage, and the
  top's next build from its grid stage (trimmed straps, denser grid, `scan_en` buffered at placement) has not run.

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
