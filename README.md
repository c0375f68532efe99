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

Not signed off. Both levels are routed to GDS and have a `signoff run`: the partition (octet-07 layout,
runs/octet-07-signoff.rst, commit cff4932) and, for the first time, the top (top-G, runs/deskew_station_route.rst,
on the octet-07 views, flow at commit cf846fb). The top went to sign-off straight from detailed routing, without
its ECO sessions, and its run had not finished the routing, clocks, sdc, constrained, exceptions,
levels and record checks (timing audits still running after 50 minutes) when work stopped. Figures come from those runs and from the own checks named beside them; the SRAMs have a
typical-only timing view, so every timing figure that involves them is an estimate. RTL freeze is not declared.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.8 ps (f32 SS) | partition sign-off run, runs/octet-07-signoff.rst |
| Hold, partition, every mode and corner | met | f32 and f16 +4.4 ps; scan_shift FF -3.2 ps (+8.0 ps in the trial of runs/octet-08-shift-hold-eco.rst, not in the flow) | partition sign-off run |
| Setup and hold, top, every mode and corner | met | setup -108.6 ps (f32 SS, core reset fanout); hold -200.2 ps (f16 SS, root-ready synchronizer), -89.4 ps in shift, -43.6 ps in f32; routed without ECO | top sign-off run (top-G) |
| Top routing | no marker, no short | 161 router markers, 32 DRC items and 2 shorts at the partitions' north pins | top sign-off run (top-G) |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 35 ps | partition sign-off run |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 186 ps mean at SS | partition sign-off run |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | not measured on the routed top (the own check needs the top's sign-off extraction; last estimate on the placed top 729 ps in f32, skew 183 ps) | `make clock-insertion` on 5_hold.odb |
| SLVT share | at most 25% | 7.3% partition, 3.0% top | `make slvt-share` on both final layouts |
| Idle power against full load | at most 15% | partition 2.2%; top not measured | `make idle-power` (partition only) |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top 13.2% on VDD, 19.3% on VSS at the context RAMs | both sign-off runs |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,614 placed | partition sign-off run |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 68,104 routed | top sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | `make mutants` on commit 8316b97; survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on both final layouts |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size; the testbench, whose runs pass under
`signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode
constraints of both levels, which pass `signoff run --early`; both levels routed to GDS. The project's own checks
each fail on a bad input (`make own-checks-selftest`, doc/verification.rst).

Open (each in signoff/pending with its figure):

- Partition: -3.2 ps of shift hold at FF from `scan_in[10]`, and its record. An ECO that routes every net again on
  the kept guides closes it (+8.0 ps) but leaves five slew misses of 2 ps at FF (runs/octet-08-shift-hold-eco.rst);
  it is not yet in the flow, since the top is built on the current views.
- Top: the top's sign-off run fails on routing, DRC and LVS (161 markers, 32 rule items and 2 shorts at the
  partitions' north pins, whose M5 pins stand beside the partition's M5 strap ends), electrical (the top's
  `scan_en` is unbuffered: 11,723 slew misses), slack (no ECO session ran; figures in the table), IR drop at the
  context RAMs, crossings (the PHY resets into the partitions lack an entry, and the rate select's entry matches
  nothing under case analysis), structure (12 constant `ll_seg_port` bits not yet listed) and the record.
- Own checks on the final layouts: flat timing, clock insertion and skew, and idle power were not run on the
  routed top; utilization misses at the top (24.7% against 52%).
- `make signoff` has not been run through from a clean checkout; the runs above were made stage by stage.
- RTL freeze is not declared.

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
