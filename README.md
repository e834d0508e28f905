# Vigevano-QM

Vigevano-QM is the shared-buffer queue manager of an eight-port TSN Ethernet
switch, in IHP SG13G2 at 90 MHz. Frames from the parser are stored in 64-byte
cells across four SRAM banks, wait in per-port egress queues with gate-list
scheduling and a guard band, and leave on a 128-bit bus to the transmit MACs
on credit. The block is one flat level, `vqm`, with ten SRAM macros. It is
delivered in two revisions: the base layout, and a metal-only respin of it
that adds the 20-byte guard-band overhead and a sticky refusal flag
(`doc/integration.rst`).

<img src="runs/vqm_routed.png" alt="Routed layout of vqm" width="360">

The picture is the routed base layout of run `signoff_final`; run
`signoff_release` rebuilt the same layout.

## Status

Both revisions are signed off. `make signoff` on a clean checkout of commit
`eda8c32` gave SIGNOFF PASS for `vqm` in both modes (30 checks passed, 4 not
applicable) and for the respin `vqm_respin` (31 checks passed, 3 not
applicable), and the project's own checks passed: check-routed, scan-shift and
fourstate on the base, the XOR below Metal1 and the spare count on the respin
(run `signoff_release`, `runs/signoff_release.rst`). Every main figure equals
that of run `signoff_final` on commit `e312b69`, whose sources are the same.
Only SIGNOFF PASS from the `signoff` command counts as signed off.

Closed for release 1.0:

- The base layout, closed at 90 MHz in the `func` and `shift` modes with no
  DRC marker, LVS clean, no electrical miss and 0.093% IR drop.
- The metal-only respin on that layout: the 20-byte guard-band overhead and
  revision 0x02 by tie rewiring, and the sticky refusal flag in `STATUS[8]`
  from 7 spare gates and flops, with no instance added or moved, proved equal
  to the patched RTL (`eco/`, `runs/respin_overhead.rst`,
  `runs/respin_refusal_flag.rst`).
- Hand-off views of both revisions from `make`, and the integration notes of
  both in `doc/integration.rst`.

Open items, in `signoff/pending` or `doc/design_review.rst`:

- A port enabled with `GATE_BASE` inside the last entry of its list, or moved
  by a forward step of `tod_ns` shorter than a cycle, can be given a window
  end at the cycle end where the window runs on into the next cycle, and
  frames of that class that need longer wait for the class's next window
  (review entry D3, bench run `past_base`, `make bench-misses`). Both
  revisions have it. `doc/interface.rst` states it and asks for a `GATE_BASE`
  outside the last entry. The fix, sending a class's state again when a later
  scan extends its window end, needs an RTL change of the base.

## Release 1.0

Release 1.0 is commit `7c5485f`, tagged `v1.0`. `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of it gave SIGNOFF PASS for both
revisions under the release bars, with every figure equal to the table below
(run `signoff_release_bars`, `runs/signoff_release.rst`). Later commits change
only documents and run records: the integration notes' die size and IR table,
and this section.

## Targets and results

Figures come from run `signoff_release`, `make signoff` on a clean checkout of
commit `eda8c32`, for both revisions, unless the row names another run.

| Target | Requirement | Base | Respin | Run |
|---|---|---|---|---|
| Core clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, extracted, 5% OCV | worst setup slack +0.515 ns (func, slow) | +0.515 ns | `signoff_release` |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.090 ns (func, fast); +0.117 ns in shift | +0.090 ns; +0.117 ns in shift | `signoff_release` |
| Throughput | line rate on all ports (100%) | 100% at 64, 65, 128, 1518 bytes and a mix | 100% | `signoff_release` |
| Latency | at most 8 cycles | 7 cycles, both slot phases | 7 cycles | `signoff_release` |
| Size | about 31,000 cells (estimate) | 52,878 cells at 4 queues per port | 52,877 from synthesis of the patched RTL; no instance added | `signoff_release` |
| Outline | 1.3:1 at 53%, die at most 5.190 mm2 | die 2,595.36 x 1,999.62 um (5.190 mm2), 53.4% at the present cell area | same outline (frozen check) | `signoff_release` |
| Spare cells | 2% of cell area, 70 um reach | check-routed PASS | 7 spare gates and flops for both changes, under 30 | `signoff_release` |
| Static IR drop | 3% per rail | 0.093%, fed from TopMetal2 straps 10 um wide at a 300 um pitch | 0.093% | `signoff_release` |
| Power | (reported) | 59.44 mW on the workload | 59.42 mW | `signoff_release` |
| DRC and LVS | clean, no waiver | 0 DRC markers; LVS clean | 0 DRC markers; LVS clean; XOR against the base below Metal1: 0 of 237 layers differ | `signoff_release` |
| Routing | no violation | 0 router violations; global-route overflow 338 tracks (limit 500) | 0 violations after the ECO routes | `signoff_release` |
| Coverage and mutants | | 100% lines and branches; mutants 93% and 85% (control) | the same, on the patched RTL | `signoff_release` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff_release` |

Runs are recorded in [runs/](runs/) (`runs/runs.csv` and one record per
decisive run). Open items of the sign-off are listed in
[signoff/pending](signoff/pending).

## Size

The synthesized netlist of commit `43cd2ff` has 52,211 cells besides the
macros at 4 queues per port, 1.7 times the requirements' estimate of about
31,000 (run `synth_units`). Most of the difference is the guard band's 32-bit
window ends and deadlines, 5,120 flops that the estimate left out. The
plan (`doc/plan.rst`, Size) splits the count by unit. The gate-list change
that followed brings the netlist to 52,878 cells.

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
| `make` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of the `func` and `shift` modes; the respin's in `build/flow/views_respin/` |
| `make view-transitions` | the worst output transition of each port group in the three Liberty views at the 10 fF load (`VIEWS=build/flow/views_respin` for the respin's) |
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
| `make signoff` | the build to GDS and views through any global-route overflow (judged against its limit in the summary), the whole sign-off run of the base, `check-routed`, the scan shift of the routed netlist and the four-state simulation, then the respin, its whole sign-off run and its XOR and spare count, with a summary line for each. It fails unless the builds and the own checks pass and both sign-off runs give SIGNOFF PASS. `make signoff SIGNOFF_ARGS=--record` writes both revisions' main figures to `runs/signoff.csv` instead of comparing them, after a change that moves them. |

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
