# Vigevano-QM

Vigevano-QM is the shared-buffer queue manager of an eight-port TSN Ethernet
switch, in IHP SG13G2 at 90 MHz. Frames from the parser are stored in 64-byte
cells across four SRAM banks, wait in per-port egress queues with gate-list
scheduling and a guard band, and leave on a 128-bit bus to the transmit MACs
on credit. The block is one flat level, `vqm`, with ten SRAM macros. It is
delivered in two revisions: the base layout (0x01) and a metal-only respin
of it that adds the 20-byte guard-band overhead and a sticky refusal flag
(0x02) (`doc/integration.rst`).

<img src="runs/vqm_routed.png" alt="Routed layout of vqm" width="360">

The picture is the routed base layout with its wires and metal fill (run
`routed_image_v18`).

## Status

The base RTL frees cells through a walk list chained in the link macro
(`doc/plan.rst`, "Queue engine" and "Queue bounds"), so that traffic at line
rate pauses neither the egress bus nor the parser bus. On this RTL the
sign-off's checks that need only the sources pass (lock, design, bench,
coverage and mutants, run `check_function_v17`), every bench run passes in
Verilator, and the traffic bench passes on both revisions (its cases
`line_rate_mix`, `free_cells` and `random` also at 8 queues per port).

The base is laid out from this RTL on the frozen outline
(`runs/relayout_v17.rst`). Its north pins lie west of the link macro, the
repair behind the global route keeps a 40% margin on slew and capacitance,
the ECO moves clock pins off leaf nets that the route drew round the macro
row, and the east column's fill reaches the die's edges. The global route
ends at 39 tracks of overflow and the detailed route is clean.
Its whole sign-off run with `--record` gave SIGNOFF PASS, 29 checks
passed, in 108 minutes (run `signoff_v18_record`, `runs/signoff_v18.rst`): setup +0.354 ns and hold
+0.058 ns without the fill, 60.29 mW, IR drop 0.049%, DRC with the kit's
extra rules and LVS clean, mutants 93% and 90% with the same four
survivors. Its own checks pass: check-routed, the scan shift of all 9
chains, four-state, density over its own area and the path groups with the
fill, at +0.152 ns of setup and +0.044 ns of hold (runs `checks_v18` and
`density_v18`).

The respin is rebuilt on this base by its scripts. Its status write strobe
is a spare mux2 beside the driver of one input, fed with the other input
through a spare inverter beside that input's driver, since one spare gate
between the two drivers broke a slew or capacitance limit on a base net
(`runs/relayout_v17.rst`, "Respin"). Its whole sign-off run with `--record`
gave SIGNOFF PASS, 30 checks passed, in 119 minutes (run
`signoff_v18_respin_record`): setup +0.354 ns and hold +0.058 ns without the
fill, 60.28 mW, IR drop 0.049%, DRC with the kit's extra rules and LVS
clean, mutants 93% and 90% with the same four survivors. Its own checks
pass: XOR below Metal1 (0 of 237 layers differ), 7 spare gates and flops,
density over its own area and the path groups with the fill, at +0.152 ns
of setup and +0.044 ns of hold (run `respin_checks_v18_mux`).

The third stepping (0x03) of release 1.4 was a metal-only change that sent
the cut window end again. The base does this now, so the third stepping is
not built. Its patches and scripts (`eco/resend.patch`,
`eco/resend_bench.patch`, `eco/rev3.mk`, `flow/rev3.mk`,
`flow/rev3_resend.tcl`, `flow/rev3_spare_reach.tcl` and
`signoff/vqm_rev3.toml`) stay in the tree for the layout of the earlier RTL
and run at commit `7ac502b`.

Only SIGNOFF PASS from the `signoff` command counts as signed off.

Open items, in `signoff/pending` or `doc/design_review.rst`:

- The sign-off's timing does not count the fill (`fill_timing`, `tool:`).
  `make path-groups` stands in and gives setup +0.152 ns and hold +0.044 ns
  with the fill on both revisions (runs `checks_v18` and
  `respin_checks_v18_mux`), against the sign-off's +0.354 ns and +0.058 ns
  without it (runs `signoff_v18_record` and `signoff_v18_respin_record`).
- Bench run `tod_step_inside` stays a listed miss (`make bench-misses`). Its
  frame now leaves inside the open window, 2,873 ns before the window end
  that the scan cut short, and the locked testbench's probe counts that end
  as the window's opening.
- `reg_ack` samples the copy of the done level that the core reset clears at
  once. It is the only register of the register port that does, because the
  interface requires that no acknowledge rise once `rst_n` has fallen, and a
  copy of the core reset synchronized into `reg_clk` comes two edges too late
  for that (the testbench's `resets` run failed 30 times with it). A reset
  that meets that edge is decided in that one register.
- With the fill counted, three pins of the base stay just over their limits
  in the ECO's timing: two on the read path of the descriptor macro's
  `A_DOUT[24]` (slew 2.57 and 2.53 ns against 2.51) and one driver at 0.30
  pF against 0.30 pF. The rows round them are full, so a larger driver would
  be legalized far from its pins. The sign-off, which leaves the fill out,
  passes their limits.
- The respin's strobe inverter `spare_119_inv` drives 924 um of wire, 0.233
  pF against its 0.3 pF limit at the slow corner (1.30 ns of slew, read with
  the sign-off's parasitics of run `signoff_v18_respin_elec`). No spare
  drives more strongly.
- The layout was synthesized at 8 threads, placed at 4 and routed at 14
  (`flow/flow.mk`). Other thread counts give other placements and were not
  tried.
- `make signoff` as one command was not run on this layout. Its sign-off
  runs and own checks were run one by one, each revision's at its own
  commit (`e799c87` for the base, `df2e49c` for the respin, which changed
  only the respin's script).

## Release 1.5

Release 1.5 was not cut. Its changes to the flow, the correlation of the
flow's timing with the sign-off's (`runs/correlation.rst`) and the ECO on the
filled layout timed with the fill counted (`runs/fill_eco.rst`), are part of
the present flow. On the layout of the earlier RTL its sign-off runs with
`--record` gave SIGNOFF PASS for all three revisions (runs
`signoff_v15_record`, `signoff_v15_respin_record`, `signoff_v15_rev3_record`),
and no release-bars run was made.

## Release 1.4

Release 1.4 is commit `8b6d14b`, tagged `v1.4`. Its base has the RTL of
release 1.0, with the east column beside the keep-out filled first, and the
respin and the third stepping add their patches from `eco/`. All three
revisions are signed off under the release bars (runs `signoff_v14` and
`signoff_v14_rev3`, `runs/signoff_v14.rst`), without the kit's density deck,
whose minima hold over the whole die and over any 800 um area of the chip
and so count the PLL keep-out and TopMetal2, which are the chip's. `make
density` holds every 800 um window over the block's own area to the kit's
window limits instead (`runs/fill_own_area.rst`), and the kit's density deck
run once on the filled base fails only the global Metal2 and Activ minima,
two windows that count the empty keep-out, and TopMetal2 (run
`kit_density_column`). The hand-off views with the fill missed by 0.094 ns
of setup and 0.015 ns of hold, which release 1.5 closes.

## Release 1.3

Release 1.3 is commit `51bade4`, tagged `v1.3`. Its base has the RTL of
release 1.0, and the respin and the third stepping add their patches from
`eco/`. Later commits
add the bench runs of review entries E1 to E4, which fail on 0x01 and 0x02
as listed misses and pass on 0x03, review entry E9, and documents; the three
revisions build as in release 1.3.

## Release 1.2

Release 1.2 is commit `a392978`, tagged `v1.2`, with the RTL of release 1.0
and metal fill. `make signoff` on a clean checkout gave SIGNOFF OPEN for both
revisions, with only the density rules of `signoff/pending` open (run
`signoff_v12`, `runs/signoff_v12.rst`), and the release bars, run on release
1.3, whose base and respin are built from the same sources, fail on those
rules alone (run `signoff_v13`).

## Release 1.1

Release 1.1 is commit `750472c`, tagged `v1.1`, with the RTL of release 1.0,
and stays buildable from its tag. `make signoff` on a clean checkout of it
gave SIGNOFF PASS for both revisions with every project check passing (run
`signoff_v11`, `runs/signoff_v11.rst`). It put a buffer at every output pin
and repeaters on the egress wires, so that every output switches in at most
1.0 ns at the slow corner with 10 fF (worst 0.146 ns, against 3.378 ns in
release 1.0), for setup slack of +0.314 ns (egress paths +0.394 ns) and hold
slack of +0.009 ns (`runs/output_drive.rst`). It has no metal fill.

## Release 1.0

Release 1.0 is commit `7c5485f`, tagged `v1.0`, and stays buildable from its
tag. `make signoff SIGNOFF_ARGS=--release` on a clean checkout of it gave
SIGNOFF PASS for both revisions under the release bars (run
`signoff_release_bars`, `runs/signoff_release.rst`), with setup +0.515 ns,
hold +0.090 ns, 0.093% IR drop and 59.44 mW.

## Targets and results

Base figures come from the whole sign-off run with `--record` of the present
base (run `signoff_v18_record`), which ran without the release bars, so its
DRC ran the kit's extra rules too. Respin figures come from its whole
sign-off run with `--record` (run `signoff_v18_respin_record`) and its own
checks (run `respin_checks_v18_mux`). A row that names another run comes from
that run. The sign-off's timing, IR drop and power leave the metal fill out; the
timing row with the fill comes from `make path-groups` on the hand-off views.

| Target | Requirement | Base | Respin | Run |
|---|---|---|---|---|
| Core clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, extracted, 5% OCV | worst setup slack +0.354 ns, without the fill | +0.354 ns | `signoff_v18_record`, `signoff_v18_respin_record` |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.058 ns, without the fill | +0.058 ns | the same |
| Timing with the fill | every path group at or above 0 on the hand-off views, fill counted, at slow, typical and fast in both modes | setup +0.152 ns (core, func, slow), hold +0.044 ns (core, func and shift, fast) | setup +0.152 ns, hold +0.044 ns | `checks_v18`, `respin_checks_v18_mux` |
| Output transition | at most 1.0 ns at slow with 10 fF (`doc/plan.rst`) | worst 0.522 ns at `reg_rdata[28]`, 0 of 245 over (check-routed, fill counted) | the same pins and metal below the respin's edits | `checks_v18` |
| Metal density | the kit's window limits (25% to 75% in any 800 um area) over the block's own area; the kit's global rules over the chip | own area: lowest windows Metal2 25.61%, Metal3 27.64%, Metal4 28.49%, make density PASS; die: Metal1 38.87%, Metal2 32.59%, Metal3 37.18%, Metal4 38.63%, Metal5 48.85%, TopMetal1 42.29% (Activ and Metal2 under 35% over the die, for the chip to make up) | own area PASS, the same lowest windows | `density_v18`, `respin_checks_v18_mux` |
| Throughput | line rate on all ports (100%) | 100% at 64, 65, 128, 1518 bytes and a mix, and every wire busy 100% behind long frames (`line_rate_mix`) | `line_rate_mix` passes on the patched RTL | `signoff_v18_record`, `signoff_v18_respin_record`, `line_rate_after`, `line_rate_respin` |
| Latency | at most 8 cycles | 7 or 8 cycles (8 when the first beat waits for its slot) | 7 or 8 cycles (8 when the first beat waits for its slot) | `signoff_v18_record`, `check_function_v17` |
| Size | about 31,000 cells (estimate) | 53,509 cells at 4 queues per port | 53,809 from synthesis of the patched RTL | `signoff_v18_record`, `signoff_v18_respin_record` |
| Outline | 1.3:1 at 53%, die at most 5.190 mm2 | die 2,595.36 x 1,999.62 um (5.190 mm2), 54.1% at the present cell area | same outline (frozen check) | `signoff_v18_record`, `signoff_v18_respin_record` |
| Spare cells | 2% of cell area, 70 um reach | 2.36% in 272 groups, farthest row point 63.4 um (check-routed PASS) | 7 spare gates and flops for both changes, under 30 | `checks_v18`, `respin_checks_v18_mux` |
| Static IR drop | 3% per rail | 0.049% (0.58 mV), fed from TopMetal2 straps 10 um wide at a 300 um pitch | 0.049% (0.59 mV) | `signoff_v18_record`, `signoff_v18_respin_record` |
| Power | (reported) | 60.29 mW on the workload | 60.28 mW | the same |
| DRC and LVS | clean, no waiver | the kit's main and extra rules clean on the filled GDS; the density deck is the chip's (`doc/integration.rst`); LVS clean | the kit's main and extra rules clean; LVS clean; XOR against the base below Metal1: 0 of 237 layers differ | `signoff_v18_record`, `signoff_v18_respin_record`, `respin_checks_v18_mux` |
| Routing | no violation | 0 router violations; global-route overflow 39 tracks (limit 500) | 0 violations after the ECO routes | `signoff_v18_record`, `signoff_v18_respin_record`, `grt_v18_margin` |
| Coverage and mutants | | 100% lines and branches; mutants 93% and 90% (control) | 100% lines and branches on the patched RTL; mutants 93% and 90% (control) | `signoff_v18_record`, `signoff_v18_respin_record` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, without the release bars | SIGNOFF PASS with `--record`, without the release bars | `signoff_v18_record`, `signoff_v18_respin_record` |

Runs are recorded in [runs/](runs/) (`runs/runs.csv` and one record per
decisive run). Open items of the sign-off are listed in
[signoff/pending](signoff/pending).

## Size

The synthesized netlist of commit `43cd2ff` had 52,211 cells besides the
macros at 4 queues per port, 1.7 times the requirements' estimate of about
31,000 (run `synth_units`). Most of the difference is the guard band's 32-bit
window ends and deadlines, 5,120 flops that the estimate left out. The
plan (`doc/plan.rst`, Size) splits the count by unit. The RTL of the present
base synthesizes to 53,509 cells (run `grt_v18_pins`): the gate-list change,
the queues of finished copies and released frames, the second done
synchronizer and the resend of cut window ends.

## Tools

The project needs these commands on the path:

- `signoff`, the sign-off command, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, equivalence and simulation tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps
  that each runs.
- Verilator, OpenROAD (the extraction behind the flow's timing of the routed layout, and layout pictures) and Python 3.
- OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in
  `$PDK_ROOT`.

## Test command

```
make check
```

runs the sign-off checks that need only the sources (lock, design, bench,
mutants), then synthesis, floorplan and placement with the checks of the
placed design: constraints and supplies, the floorplan and scan targets,
equivalence of the placed netlist with the RTL, the early sign-off run on
the placed DEF, the scan shift, the four-state simulation and the traffic
bench, and the probes of the path-group and correlation checks on bad inputs. Continuous
integration runs `.ci/run`, which calls it.

Other targets:

| Target | What it does |
|---|---|
| `make` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of the `func` and `shift` modes, and the respin's in `build/flow/views_respin/` |
| `make view-transitions` | the worst output transition of each port group in the three Liberty views at the 10 fF load (`VIEWS=build/flow/views_respin` for the respin's) |
| `make bench` | every bench run in Verilator |
| `make bench-misses` | the bench runs that fail on the frozen RTL, listed in `signoff/pending` (exits non-zero while they fail, and says so and exits 0 when none is listed) |
| `make traffic` | the traffic bench in the simulator: free-cell accounting around a frame dropped while the egress is stopped, random traffic with oversize frames, a frame after a cut window end, and line rate on every wire when paused links with long frames ahead of short ones start together (`TRAFFIC_RTL=` for another tree's RTL, `make traffic-verilator` for the same bench in Verilator) |
| `make respin-rtl` | the respin's RTL and bench: a copy of `rtl/` and `tb/` with the patches in `eco/`, and its design description, in `build/respin/` |
| `make respin-bench` | every bench run on the respin, and the refusal flag's own testbench |
| `make respin` | both changes of the respin on the base's routed database, then its final report and GDS, in `build/flow/results/vqm/respin/` |
| `make respin-views` | the respin's hand-off views, by the base's recipes, in `build/flow/views_respin/` |
| `make respin-synth` | synthesis of the respin's RTL, the reference of its equivalence checks |
| `make respin-checks` | the respin's XOR against the base on every layer below Metal1, its count of spare gates (under 30), its density over its own area (`make respin-density`) and its path groups |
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
| `make check-routed` | the layout targets that the sign-off command does not measure, on the routed database, and every output's transition at the slow corner with the 10 fF load against the 1.0 ns budget |
| `make density` | the density of each layer of the GDS over the die and in 800 um windows, then in every 800 um window over the block's own area in steps of 200 um, which fails on any Metal1 to Metal5 window outside the kit's window limits or any shape in the keep-out (`DENSITY_GDS=` for another revision's GDS) |
| `make density-map` | a picture of Metal2 density near the keep-out corner in 25 um tiles, a panel for each GDS in `DENSITY_MAP_GDS` |
| `make eco` | the ECO on the filled layout, timed with the fill counted: the BIST distribution, the drivers near their limits, setup and hold (`runs/fill_eco.rst`) |
| `make path-groups` | the worst setup and hold of each path group at every corner and mode, on the hand-off views, whose parasitics count the fill; fails on a negative slack (`make respin-path-groups` for the respin, `make path-groups-probe` for the check on a report with a miss) |
| `make correlation` | the flow's slack against the sign-off's on the worst endpoints of each mode, with the fill left out and counted (`SIGNOFF_OUT=` the sign-off's output folder, default `build/signoff/vqm`); fails when the flow without the fill differs by more than 0.03 ns (`make correlation-probe` for the check on a bad file) |
| `make signoff` | the build to GDS and views through any global-route overflow (judged against its limit in the summary), the whole sign-off run of the base, `check-routed`, the scan shift of the routed netlist, the four-state simulation, the density over the block's own area and the path groups, then the respin, with its whole sign-off run and its own checks, with a summary line for each. It fails unless the builds and the own checks pass and both sign-off runs give SIGNOFF PASS. `make signoff SIGNOFF_ARGS=--record` writes every revision's main figures to `runs/signoff.csv` instead of comparing them, after a change that moves them, and `SIGNOFF_ARGS=--release` holds every sign-off run to the release bars. |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and its reference model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, grid, scan, spare and check scripts |
| `tools/` | tool-specific scripts and the make include |
| `eco/` | patches of the metal-only respin, and the script that applies them; the third stepping's patches and rules, which run at commit `7ac502b` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout picture |
| `tests/` | bench source list and kit-cell models for simulation |
