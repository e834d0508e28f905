# Vigevano-QM

Vigevano-QM is the shared-buffer queue manager of an eight-port TSN Ethernet
switch, in IHP SG13G2 at 90 MHz. Frames from the parser are stored in 64-byte
cells across four SRAM banks, wait in per-port egress queues with gate-list
scheduling and a guard band, and leave on a 128-bit bus to the transmit MACs
on credit. The block is one flat level, `vqm`, with ten SRAM macros. It is
delivered in three revisions: the base layout (0x01), a metal-only respin of
it that adds the 20-byte guard-band overhead and a sticky refusal flag
(0x02), and a third stepping (0x03), metal-only on the respin's layout, that
sends a window end again when a late step cut it short
(`doc/integration.rst`).

<img src="runs/vqm_routed.png" alt="Routed layout of vqm" width="360">

The picture is the routed base layout of release 1.5 with its wires and
metal fill (run `routed_image_v15`).

## Status

Release 1.4 (commit `8b6d14b`, tag `v1.4`) is signed off as a block. Release
1.5 is in preparation on `main`: the hand-off views, whose parasitics count
the metal fill, now time clean at every corner in both modes in all three
revisions, and the flow's timing agrees with the sign-off's. The sign-off
runs of all three revisions with `--record` gave SIGNOFF PASS on this layout,
with the kit's extra DRC rules (runs `signoff_v15_record`,
`signoff_v15_respin_record`, `signoff_v15_rev3_record`), and
`runs/signoff.csv` holds their figures. The release-bars run of `make signoff`
on a clean checkout and the tag `v1.5` are the remaining steps of the
release.

Closed for release 1.5:

- The flow's timing of the routed layout is correlated with the sign-off's
  (`runs/correlation.rst`). Four causes made the flow read up to 0.52 ns low:
  the kit's newer cell Liberty (the sign-off reads the platform's), the
  layout tool's own extraction, output budgets counted from the other side of
  the reference register's clock, and one reference register for several
  corners. The ECO, the hand-off views, the path groups and the routed
  checks now read the sign-off's cell Liberty, extract with the sign-off's
  extractor and settings, and time one corner of each mode at a time. Without
  the fill they agree with the sign-off within 0.002 ns on the 20 worst setup
  and hold endpoints of each mode and the worst of each path group (run
  `corr_v15`). `make correlation` makes that table for any layout and its
  sign-off output and fails over 0.03 ns; `make correlation-probe` shows it
  refusing a cut-short file and a missing endpoint. The layout up to the
  routed repair keeps the kit's Liberty, so its route is that of release 1.4.
- The ECO runs on the filled layout and times every step with the fill
  counted (`runs/fill_eco.rst`). It rebuilds the BIST write distribution of
  bit 1 from where the ten macros sit (a trunk of large buffers through one
  hub in each group of macros, and a buffer at each macro), makes the drivers
  of pins within 3% of a slew or capacitance limit larger, and puts one
  buffer on each register-port scan hop that keeps less than 0.01 ns of hold.
  Each step lays the fill again with the fill stage's script.
- `make path-groups` fails on a negative slack (seen to fail on release
  1.4's report, `make path-groups-probe`), and runs for all three revisions
  in `make signoff` (`respin-path-groups` and `rev3-path-groups` in their
  checks). Views with the fill, worst over all groups, corners and modes:
  setup +0.237 ns and hold +0.013 ns in the base, +0.236 and +0.013 ns in
  the respin and the third stepping (runs `path_groups_v15_base`,
  `path_groups_v15_respin`, `path_groups_v15_rev3`), against -0.094 and
  -0.015 ns in release 1.4.
- The respin and the third stepping are rebuilt by their scripts on the new
  base: XOR 0 of 237 layers below Metal1, 7 spares for the respin, 28 for the
  third stepping alone and 35 with the respin's, own-area density, scan shift
  and four-state simulation pass (runs `respin_checks_v15`, `rev3_checks_v15`),
  and their sign-off runs pass equivalence and the frozen check. The kit's
  extra DRC rules passed on the respin's filled GDS, in its run without the
  release bars.
- `doc/integration.rst` no longer asks the chip for setup or hold margin on
  the sign-off's figures, and says how the views' timing relates to the
  sign-off's.

Only SIGNOFF PASS from the `signoff` command counts as signed off.

Open items, in `signoff/pending` or `doc/design_review.rst`:

- The sign-off's timing does not count the fill (`fill_timing`, `tool:`).
  The sign-off reads setup +0.391 ns and hold +0.022 ns on the base without
  the fill, and +0.390 and +0.022 ns on the respin and the third stepping,
  and `make path-groups` stands in for the fill as above.
- The release-bars run of release 1.5 on a clean checkout has not been made.
- Review entry D3 stays open in revisions 0x01 and 0x02, which stay in the
  field: a port enabled with `GATE_BASE` inside the last entry of its list,
  or moved by a forward step of `tod_ns` shorter than a cycle, can be given a
  window end at the cycle end where the window runs on into the next cycle,
  and frames of that class that need longer wait for the class's next window
  (bench runs `past_base` and `tod_step_inside`, and `resend_twice`,
  `resend_step_back`, `resend_port_off` and `resend_all_ports` for review
  entries E1 to E4, `make bench-misses`, `make respin-bench-misses`).
  `doc/interface.rst` states it for those revisions and asks for a
  `GATE_BASE` outside the last entry. On 0x03 the six runs pass, and the
  third stepping's sign-off bench runs them.
- The fill's cost is read with the fill grounded, the pessimistic reading of
  floating fill. Synthesis still reads the kit's cell Liberty.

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

Figures come from the sign-off runs with `--record` of the three revisions
on this layout (runs `signoff_v15_record`, `signoff_v15_respin_record` and
`signoff_v15_rev3_record`), which ran without the release bars, so their
DRC ran the kit's extra rules too. A row that names another run comes from
that run. The sign-off's timing, IR drop and power leave the metal fill out;
the timing row with the fill comes from `make path-groups` on the hand-off
views. The release-bars run of release 1.5 on a clean checkout has not been
made yet.

| Target | Requirement | Base | Respin | Third stepping | Run |
|---|---|---|---|---|---|
| Core clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, extracted, 5% OCV | worst setup slack +0.391 ns (func, slow), without the fill | +0.390 ns | +0.390 ns | `signoff_v15_record`, `signoff_v15_respin_record`, `signoff_v15_rev3_record` |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.022 ns (func and shift, fast), without the fill | +0.022 ns | +0.022 ns | the same |
| Timing with the fill | every path group at or above 0 on the hand-off views, fill counted, at slow, typical and fast in both modes | setup +0.237 ns, hold +0.013 ns | setup +0.236 ns, hold +0.013 ns | setup +0.236 ns, hold +0.013 ns | `path_groups_v15_base`, `path_groups_v15_respin`, `path_groups_v15_rev3` |
| Output transition | at most 1.0 ns at slow with 10 fF (`doc/plan.rst`) | worst 0.147 ns at `out_data[92]`, 0 of 245 over (check-routed, fill counted) | 0.143 ns at `bist_rdata[13]` in its slow model | 0.143 ns at `bist_rdata[13]` in its slow model | `check_routed_v15`, `view_transitions_v15` |
| Metal density | the kit's window limits (25% to 75% in any 800 um area) over the block's own area; the kit's global rules over the chip | own area: lowest windows Metal2 26.3%, Metal3 27.0%, Metal4 33.6%, make density PASS; die: Metal1 38.2%, Metal2 31.9%, Metal3 36.6%, Metal4 39.0%, Metal5 48.6%, TopMetal1 42.3% (Metal2 and Activ under 35% over the die, for the chip to make up) | own area PASS | own area PASS | `density_v15`, `respin_checks_v15`, `rev3_checks_v15`, `kit_density_column` |
| Throughput | line rate on all ports (100%) | 100% at 64, 65, 128, 1518 bytes and a mix | 100% | 100% | the sign-off runs |
| Latency | at most 8 cycles | 7 or 8 cycles (8 when the first beat waits for its slot) | 7 or 8 cycles (8 when the first beat waits for its slot) | 7 or 8 cycles (8 when the first beat waits for its slot) | the sign-off runs |
| Size | about 31,000 cells (estimate) | 52,878 cells at 4 queues per port | 52,877 from synthesis of the patched RTL | 52,958 from synthesis of the patched RTL | the sign-off runs |
| Outline | 1.3:1 at 53%, die at most 5.190 mm2 | die 2,595.36 x 1,999.62 um (5.190 mm2), 53.4% at the present cell area | same outline (frozen check) | same outline (frozen check) | the sign-off runs |
| Spare cells | 2% of cell area, 70 um reach | check-routed PASS | 7 spare gates and flops for both changes, under 30 | 28 for the change alone, under 30; 35 with the respin's | `respin_checks_v15`, `rev3_checks_v15` |
| Static IR drop | 3% per rail | 0.090% (VSS), fed from TopMetal2 straps 10 um wide at a 300 um pitch | 0.090% | 0.090% | the sign-off runs |
| Power | (reported) | 59.77 mW on the workload | 59.75 mW | 59.75 mW | the sign-off runs |
| DRC and LVS | clean, no waiver | the kit's main and extra rules clean on the filled GDS; the density deck is the chip's (`doc/integration.rst`); LVS clean | the same; XOR against the base below Metal1: 0 of 237 layers differ | the same; XOR 0 of 237 layers | the sign-off runs, `respin_checks_v15`, `rev3_checks_v15` |
| Routing | no violation | 0 router violations; global-route overflow 224 tracks (limit 500) | 0 violations after the ECO routes | 0 violations after its ECO route | the sign-off runs |
| Coverage and mutants | | 100% lines and branches; mutants 93% and 85% (control) | the same, on the patched RTL | 100%; mutants 93% and 90% (control) | the sign-off runs |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS without the release bars | SIGNOFF PASS without the release bars | SIGNOFF PASS without the release bars | the sign-off runs |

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
the placed DEF, the scan shift and the four-state simulation, and the
probes of the path-group and correlation checks on bad inputs. Continuous
integration runs `.ci/run`, which calls it.

Other targets:

| Target | What it does |
|---|---|
| `make` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of the `func` and `shift` modes; the respin's in `build/flow/views_respin/` and the third stepping's in `build/flow/views_rev3/` |
| `make view-transitions` | the worst output transition of each port group in the three Liberty views at the 10 fF load (`VIEWS=build/flow/views_respin` for the respin's) |
| `make bench` | every bench run in Verilator |
| `make bench-misses` | the bench runs that fail on the frozen RTL, listed in `signoff/pending` (exits non-zero while they fail, and says so and exits 0 when none is listed) |
| `make respin-rtl` | the respin's RTL and bench: a copy of `rtl/` and `tb/` with the patches in `eco/`, and its design description, in `build/respin/` |
| `make respin-bench` | every bench run on the respin, and the refusal flag's own testbench |
| `make respin` | both changes of the respin on the base's routed database, then its final report and GDS, in `build/flow/results/vqm/respin/` |
| `make respin-views` | the respin's hand-off views, by the base's recipes, in `build/flow/views_respin/` |
| `make respin-synth` | synthesis of the respin's RTL, the reference of its equivalence checks |
| `make respin-checks` | the respin's XOR against the base on every layer below Metal1, its count of spare gates (under 30), its density over its own area (`make respin-density`) and its path groups |
| `make respin-timing` | slow-corner timing through each cell that the respin touches, on the base and on the respin |
| `make rev3-rtl` | the third stepping's RTL and bench: the respin's patches and `eco/resend.patch` and `eco/resend_bench.patch` on a copy of `rtl/` and `tb/`, in `build/rev3/` |
| `make rev3-bench` | every bench run and every bench miss on the third stepping, where the misses must pass, and the refusal flag's own testbench |
| `make rev3` | the third stepping (revision 0x03) on the respin's routed database, then its fill, final report and GDS, in `build/flow/results/vqm/rev3/` |
| `make rev3-views` | the third stepping's hand-off views in `build/flow/views_rev3/` |
| `make rev3-synth` | synthesis of the third stepping's RTL, the reference of its equivalence checks |
| `make rev3-checks` | the third stepping's XOR against the base below Metal1, its spare count alone (under 30) and with the respin's (under 36), the scan shift of its routed netlist and the four-state simulation of its RTL, its density over its own area (`make rev3-density`) and its path groups |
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
| `make density` | the density of each layer of the GDS over the die and in 800 um windows, then in every 800 um window over the block's own area in steps of 200 um, which fails on any Metal1 to Metal5 window outside the kit's window limits or any shape in the keep-out (`DENSITY_GDS=` for another revision's GDS) |
| `make density-map` | a picture of Metal2 density near the keep-out corner in 25 um tiles, a panel for each GDS in `DENSITY_MAP_GDS` |
| `make eco` | the ECO on the filled layout, timed with the fill counted: the BIST distribution, the drivers near their limits, setup and hold (`runs/fill_eco.rst`) |
| `make path-groups` | the worst setup and hold of each path group at every corner and mode, on the hand-off views, whose parasitics count the fill; fails on a negative slack (`make respin-path-groups` and `make rev3-path-groups` for the other revisions, `make path-groups-probe` for the check on a report with a miss) |
| `make correlation` | the flow's slack against the sign-off's on the worst endpoints of each mode, with the fill left out and counted (`SIGNOFF_OUT=` the sign-off's output folder, default `build/signoff/vqm`); fails when the flow without the fill differs by more than 0.03 ns (`make correlation-probe` for the check on a bad file) |
| `make signoff` | the build to GDS and views through any global-route overflow (judged against its limit in the summary), the whole sign-off run of the base, `check-routed`, the scan shift of the routed netlist, the four-state simulation, the density over the block's own area and the path groups, then the respin and the third stepping, each with its whole sign-off run and its own checks, with a summary line for each. It fails unless the builds and the own checks pass and all three sign-off runs give SIGNOFF PASS. `make signoff SIGNOFF_ARGS=--record` writes every revision's main figures to `runs/signoff.csv` instead of comparing them, after a change that moves them, and `SIGNOFF_ARGS=--release` holds every sign-off run to the release bars. |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and its reference model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, grid, scan, spare and check scripts |
| `tools/` | tool-specific scripts and the make include |
| `eco/` | patches of the metal-only respin and third stepping, and the script that applies them |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout picture |
| `tests/` | bench source list and kit-cell models for simulation |
