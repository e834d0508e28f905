# Vigevano-QM

Vigevano-QM is the shared-buffer queue manager of an eight-port TSN Ethernet
switch, in IHP SG13G2 at 90 MHz. Frames from the parser are stored in 64-byte
cells across four SRAM banks, wait in per-port egress queues with gate-list
scheduling and a guard band, and leave on a 128-bit bus to the transmit MACs
on credit. The block is one flat level, `vqm`, with ten SRAM macros.

<img src="runs/vqm_placed.png" alt="Placed layout of vqm" width="360">

The block is not signed off. The RTL is frozen at commit `a6ca47d`. At the
outline of the 53% rule (die 2,595.36 x 1,999.62 um) the layout routes with
no violation, and `make signoff` from a clean checkout gives SIGNOFF FAIL on
two setup endpoints, the reference-count macro's pin limits, two DRC markers,
reset-synchronizer crossing entries and the run record
(`runs/signoff_rows.rst`, open items in `signoff/pending`). The picture is
the placement of run `placed_q4_lane_selects`, with the earlier floorplan.

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C | worst setup slack -0.428 ns at 2 of 30,532 endpoints, extracted | `signoff_rows` | 021af61 |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.029 ns | `signoff_rows` | 021af61 |
| Throughput | line rate on all ports (100%) | 100% at 64, 65, 128, 1518 bytes and a mix | bench `test=workload` | 021af61 |
| Latency | at most 8 cycles | 7 cycles, both slot phases | bench `test=latency` | 021af61 |
| Size | about 31,000 cells | 51,982 cells at 4 queues per port | `signoff_rows` | 021af61 |
| Outline | 1.3:1 at 53% utilization | core 2,580.00 x 1,984.50 um from the 53% rule | `signoff_rows` | 021af61 |
| Spare cells | 2% of cell area, 70 um reach | check-routed PASS | `signoff_rows` | 021af61 |
| Static IR drop | 3% per rail | 0.070% VDD, 0.084% VSS, fed from TopMetal2 straps at 300 um | `ir_feeds` | 9b7b661 |
| DRC and LVS | clean | 2 NW.b1 markers; LVS clean | `signoff_rows` | 021af61 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: crossings, slack, electrical, drc, record | `signoff_rows` | 021af61 |

Runs are recorded in [runs/](runs/) (`runs/runs.csv` and one record per
decisive run). Open items of the sign-off are listed in
[signoff/pending](signoff/pending).

## Tools

The project needs these commands on the path:

- `signoff`, the sign-off command, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, equivalence and simulation tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps
  that each runs.
- Verilator, OpenROAD (layout pictures) and Python 3.
- OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in
  `$PDK_ROOT`.

## Test command

```
make check
```

runs the sign-off checks that need only the sources (lock, design, bench,
mutants), then synthesis, floorplan and placement with the checks of the
placed design: constraints and supplies, the floorplan and scan targets,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF. Continuous integration runs `.ci/run`, which calls it.

Other targets:

| Target | What it does |
|---|---|
| `make` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC; the respin's in `build/flow/views_respin/` |
| `make bench` | every bench run in Verilator |
| `make bench-misses` | the bench runs that fail on the frozen RTL, listed in `signoff/pending` (exits non-zero while they fail, and says so and exits 0 when none is listed) |
| `make respin-rtl` | the respin's RTL and bench: a copy of `rtl/` and `tb/` with the patches in `eco/`, and its design description, in `build/respin/` |
| `make respin-bench` | every bench run on the respin, and the refusal flag's own testbench |
| `make respin` | both changes of the respin on the base's routed database, then its final report and GDS, in `build/flow/results/vqm/respin/` |
| `make respin-views` | the respin's hand-off views, by the base's recipes, in `build/flow/views_respin/` |
| `make respin-synth` | synthesis of the respin's RTL, the reference of its equivalence checks |
| `make respin-checks` | the respin's XOR against the base on every layer below Metal1, and its count of spare gates (under 30) |
| `make respin-timing` | slow-corner timing through each cell that the respin touches, on the base and on the respin |
| `make lint` | lint of the RTL |
| `make synth` | synthesis (`QUEUES_PER_PORT=N` for another queue count) |
| `make place` | floorplan and placement |
| `make placed-timing` | slow-corner timing of the placement |
| `make placed-image` | layout picture of the placement |
| `make grt` | global route, which writes its overflow in tracks to `build/flow/reports/vqm/base/grt_overflow.txt` and stops when it passes 500 tracks |
| `make track-blockage` | the routing tracks that the grid, via stacks, macros and keep-out close, by layer |
| `make feed-points` | the feed points of the chip's TopMetal2 straps, for the `[power]` table of `signoff/vqm.toml` |
| `make route` | detailed route and the repair on the routed layout, which stop on any violation that the router leaves |
| `make check-routed` | the layout targets that the sign-off command does not measure, on the routed database |
| `make signoff` | the build to GDS and views through any global-route overflow (judged against its limit in the summary), the whole sign-off run, `check-routed`, the scan shift of the routed netlist and the four-state simulation, with a summary line for each. It fails unless the build and the own checks pass and the sign-off gives SIGNOFF PASS. |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and its reference model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, grid, scan, spare and check scripts |
| `tools/` | tool-specific scripts and the make include |
| `eco/` | patches of the metal-only respin and the script that applies them |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout picture |
| `tests/` | bench source list and kit-cell models for simulation |
