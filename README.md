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

The picture is the routed base layout of release 1.1 (run `signoff_v11`).

## Status

Both revisions of release 1.1 are signed off. `make signoff` on a clean
checkout of commit `750472c` gave SIGNOFF PASS for `vqm` in both modes (30
checks passed, 4 not applicable) and for the respin `vqm_respin` (31 checks
passed, 3 not applicable), and the project's own checks passed: check-routed
with its new output transition check, scan-shift and fourstate on the base,
the XOR below Metal1 and the spare count on the respin (run `signoff_v11`,
`runs/signoff_v11.rst`). Only SIGNOFF PASS from the `signoff` command counts
as signed off.

Closed for release 1.1:

- Every output switches in at most 1.0 ns at the slow corner with the 10 fF
  load (worst 0.146 ns, against 3.378 ns in release 1.0). Both modes'
  constraints set the limit, each output is driven by a buffer at its pin,
  and the egress wires are buffered every 450 um
  (`runs/output_drive.rst`). `make check-routed` reads every output's
  transition on the routed database and fails above the budget, as it did
  on the release 1.0 layout (112 of 245 outputs over).
- The hand-off views hold a timing model and a SPEF for each corner, each
  model written from its own corner's extraction, and the constraints of
  both modes (`doc/integration.rst`, Hand-off views and Output transitions).
- The respin was built again on the new base by its own scripts, with the
  same spare groups for the refusal flag and other spare ties for the
  overhead (`runs/respin_overhead.rst`, `runs/respin_refusal_flag.rst`).
- Two more mutant survivors of a second draw are caught by new `gates`
  cases, and the other two have written reasons (`runs/mutants.rst`).

Margins that release 1.1 gave up, both still met:

- The worst egress path has +0.394 ns of setup slack, against +0.515 ns in
  release 1.0, and the whole block +0.314 ns, on a BIST path into the
  gate-list macro (`runs/output_drive.rst`).
- Worst hold slack is +0.009 ns, on scan hops of the register port's chain
  at the fast corner, against +0.090 ns. The ECO's hold step could not route
  its cells clean and was taken back.

Open items, in `signoff/pending` or `doc/design_review.rst`:

- A port enabled with `GATE_BASE` inside the last entry of its list, or moved
  by a forward step of `tod_ns` shorter than a cycle, can be given a window
  end at the cycle end where the window runs on into the next cycle, and
  frames of that class that need longer wait for the class's next window
  (review entry D3, bench run `past_base`, `make bench-misses`). Both
  revisions have it. `doc/interface.rst` states it and asks for a `GATE_BASE`
  outside the last entry. The fix, sending a class's state again when a later
  scan extends its window end, needs an RTL change of the base.

## Release 1.1

Release 1.1 is commit `750472c`, tagged `v1.1`, with the RTL of release 1.0.
Later commits change only documents and run records.

## Release 1.0

Release 1.0 is commit `7c5485f`, tagged `v1.0`, and stays buildable from its
tag. `make signoff SIGNOFF_ARGS=--release` on a clean checkout of it gave
SIGNOFF PASS for both revisions under the release bars (run
`signoff_release_bars`, `runs/signoff_release.rst`), with setup +0.515 ns,
hold +0.090 ns, 0.093% IR drop and 59.44 mW.

## Targets and results

Figures come from run `signoff_v11`, `make signoff` on a clean checkout of
commit `750472c`, for both revisions, unless the row names another run.

| Target | Requirement | Base | Respin | Run |
|---|---|---|---|---|
| Core clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, extracted, 5% OCV | worst setup slack +0.314 ns (func, slow); egress paths +0.394 ns | +0.314 ns | `signoff_v11` |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.009 ns (func and shift, fast) | +0.009 ns | `signoff_v11` |
| Output transition | at most 1.0 ns at slow with 10 fF (`doc/plan.rst`) | worst 0.146 ns at `out_data[92]`, 0 of 245 over (check-routed) | 0.138 ns in the respin's slow model | `signoff_v11` |
| Throughput | line rate on all ports (100%) | 100% at 64, 65, 128, 1518 bytes and a mix | 100% | `signoff_v11` |
| Latency | at most 8 cycles | 7 cycles, both slot phases | 7 cycles | `signoff_v11` |
| Size | about 31,000 cells (estimate) | 52,878 cells at 4 queues per port | 52,877 from synthesis of the patched RTL; no instance added | `signoff_v11` |
| Outline | 1.3:1 at 53%, die at most 5.190 mm2 | die 2,595.36 x 1,999.62 um (5.190 mm2), 53.4% at the present cell area | same outline (frozen check) | `signoff_v11` |
| Spare cells | 2% of cell area, 70 um reach | check-routed PASS | 7 spare gates and flops for both changes, under 30 | `signoff_v11` |
| Static IR drop | 3% per rail | 0.090% (VSS), 0.055% (VDD), fed from TopMetal2 straps 10 um wide at a 300 um pitch | 0.090% | `signoff_v11` |
| Power | (reported) | 59.76 mW on the workload | 59.74 mW | `signoff_v11` |
| DRC and LVS | clean, no waiver | 0 DRC markers; LVS clean | 0 DRC markers; LVS clean; XOR against the base below Metal1: 0 of 237 layers differ | `signoff_v11` |
| Routing | no violation | 0 router violations; global-route overflow 224 tracks (limit 500) | 0 violations after the ECO routes | `signoff_v11` |
| Coverage and mutants | | 100% lines and branches; mutants 93% and 85% (control) | the same, on the patched RTL | `signoff_v11` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff_v11` |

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
| `make rev3` | the third stepping (revision 0x03) on the respin's routed database, then its fill, final report and GDS, in `build/flow/results/vqm/rev3/` |
| `make rev3-views` | the third stepping's hand-off views in `build/flow/views_rev3/` |
| `make rev3-synth` | synthesis of the third stepping's RTL, the reference of its equivalence checks |
| `make rev3-checks` | the third stepping's XOR against the base below Metal1, and its spare count alone (under 30) and with the respin's (under 36) |
| `make rev3-timing` | slow-corner timing through each cell that the third stepping touches, on the respin and on the third stepping |
| `make lint` | lint of the RTL |
| `make synth` | synthesis (`QUEUES_PER_PORT=N` for another queue count) |
| `make place` | floorplan and placement |
| `make placed-timing` | slow-corner timing of the placement |
| `make placed-image` | layout picture of the placement |
| `make grt` | global route, which writes its overflow in tracks to `build/flow/reports/vqm/base/grt_overflow.txt` and stops when it passes 500 tracks |
| `make track-blockage` | the routing tracks that the grid, via stacks, macros and keep-out close, by layer |
| `make feed-points` | the feed points of the chip's TopMetal2 straps, for the `[power]` table of `signoff/vqm.toml` |
| `make route` | detailed route and the repair on the routed layout, which stop on any violation that the router leaves |
| `make check-routed` | the layout targets that the sign-off command does not measure, on the routed database, and every output's transition at the slow corner with the 10 fF load against the 1.0 ns budget |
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
