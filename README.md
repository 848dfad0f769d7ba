# FULDA-MRR

FULDA-MRR is the MMIO range registry of a scale-up pod switch. It maps a
48-bit pod address to the endpoint and tenant that own it, and checks every
read, write or atomic against the aperture's permissions and the requester's
tenant. Four hardened lookup slices, one for each port group, each hold a
full replica of a 1,024-aperture table and answer one lookup a cycle. The
top level holds the update engine, the master table, the denied-access log
and a 32-bit register port. The design is built in ASAP7 for 1.0625 GHz at
the slow corner, with 29 SRAMs.

![Routed top level](doc/img/mrr_top.png)

## Status

**Release 1.2 is signed off.** It is both revisions at both levels as
built from commit 624bf92. One `make signoff` from a clean clone of that
commit (run 018 in `runs/`) rebuilt both revisions at both levels to GDS and
gave `SIGNOFF PASS` for all four configurations: `mrr_slice`, `mrr_top`,
`mrr_slice_eco` and `mrr_top_eco`, and every own check passed.
`signoff run --release` then gave `SIGNOFF PASS` on each configuration, one
at a time, from a clone beside the locked limits (run 019).

Release 1.2 takes out the cells that release 1.1 spent on no function. Each
SRAM is clocked ahead of the flops that launch into it, the scan chains are
ordered after the clock tree, hold repair may use the kit's delay cells, the
update bus's hold budget follows its flat launch, and the router no longer
buffers against crosstalk. A slice places 16,627 cells (20,555 in release
1.1) with 461 hold cells (4,344) and 1,151 repair buffers (1,218); the top
places 13,341 (19,603) with 147 hold cells (2,518) and 1,367 repair buffers
(5,197). The slice is re-derived at 52% (83.6 x 139.6 um) and the die is
365.0 x 199.8 um (1.83:1). No RTL, target or limit changed.

Release 1.1 (runs 016 and 017, commit 2cbebcc) was signed off with the same
RTL and the layouts of release 1.0. Release 1.0 (run 014, commit 619135f)
was not signed off: the sign-off command's mutant check could not simulate
the update port's merge lane select, which release 1.1 rewrote as a write
of each lane at a constant slice (design review, finding R3-4).

Closed: both revisions at full size, routed to GDS with no router or DRC
marker; timing at every corner in both modes; the insertion window and skew
flat over the die; static IR drop; the floorplan and utilisation band; scan;
the mutant, coverage and gate-level checks; the admit loop's margin on both
revisions; the atomic quiesce ECO as a scripted stage on the signed-off
databases (103 cells added and none moved in a slice, none at the top),
with the slice's frozen exceptions written by the stage and checked against
its configuration; and hand-off views of both revisions. Open: the
testbench's summed time, which the sign-off asks to keep under 40 s, met it
in the slice's sign-off, which ran alone with four jobs (34.6 s), but the
other three sign-off runs had a release run beside them and took 39.9 to
45.3 s. The top's hold slack is thin (+2.4 ps). Run 018 records these and
the other weaknesses.

The RTL is frozen at commit a5f17a5. The atomic quiesce revision is the
patch `eco/rtl.patch` on it.

## Targets and results

The following table gives each target of the specification against the
measured result of both revisions. Figures come from run 018 unless a row
names another run or check.

| Target | Specification | Base revision | Atomic quiesce revision | Run or check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps), 28 ps setup uncertainty, 5% OCV | setup +125.3 ps slice, +83.3 ps top | +124.2 ps slice, +82.7 ps top | sign-off `slack` |
| Hold | 10 ps uncertainty, every corner | +7.2 ps slice, +2.4 ps top (FF) | +11.7 ps slice, +2.4 ps top | sign-off `slack` |
| Register-port clock | 200 MHz, asynchronous | every crossing bounded and listed | same | sign-off `crossings`, `constrained` |
| Scan shift | 100 MHz | setup +543.8 ps, hold +30.4 ps at the top; 5 chains shift | same layout at the top; 5 chains shift, 3,895 flops a slice | sign-off `slack`; `make check-scan`, `make check-eco-layout` |
| Port budgets | 425 ps in, 375 ps out; 2.5 ns register port | met from the mean clock arrival | met | sign-off `sdc`, `slack` |
| Insertion delay | at most 590 ps to every flop and SRAM | 503.6 to 579.1 ps at SS, flat | 503.6 to 579.1 ps at SS, flat | `make check-clock-tree`, `make check-eco-layout` |
| Skew | at most 100 ps | 75.4 ps SS, 48.2 ps FF, 58.2 ps TT, flat | 75.5 ps SS, 48.3 ps FF, 58.2 ps TT | as above |
| SLVT share | at most 35% of cells | 0% at both levels | 0% | `make check-figures` |
| Outline | about 2:1 | 365.0 x 199.8 um, 1.83:1 | same, frozen | `make check-floorplan` in CI |
| Die area at RTL freeze | slice at most 12,520 um2, top at most 76,100 um2 | 11,676.1 and 72,935.0 um2 | same | sign-off `goals` |
| Slice utilisation | 52%, band 49.5 to 52.5% routed | 52.0% | 52.2% | `make check-figures` |
| Channels | at most 10 um | 9.1 um | 9.1 um | `make check-figures` |
| Pins | sides and places of the plan | all in place | frozen | `make check-floorplan`; ECO `[frozen]` |
| Layers | slice M1 to M6, top M1 to M7 | met | met | sign-off `routing` |
| Static IR drop | 3% a rail, 1% slice and 2% top, SRAMs at 4 mW | 0.44% slice, 1.66% top | 0.44% slice, 1.66% top | sign-off `ir` |
| Throughput | 4.25 G lookups/s | 4.000 lookups a cycle | 4.000 lookups a cycle | `FIGURE lookups_per_cycle` |
| Latency | at most 12 cycles | 9 cycles | 9 cycles | `FIGURE latency_cycles` |
| Cells | about 16,700 a slice and 13,400 top (corrected plan, release 1.2) | 16,627 a slice, 13,341 top | 16,687 a slice, 13,341 top | sign-off `placement` |
| Hold cells and repair buffers | release 1.2: at most 1,500 and under 1,218 a slice, 1,200 and 2,800 top | 461 and 1,151 a slice, 147 and 1,367 top | | `make hold-cells`, `make cell-classes` |
| ECO size | at most 200 cells a slice, 50 top, added or moved | | 103 added, 0 moved (slice); 0 (top) | sign-off `frozen`, `goals` |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels, and 10 of 10 hand mutants of the new term | sign-off `mutants`, `make eco-mutants` |
| Testbench time | all runs under 40 s together (sign-off guide) | 34.6 s slice, 41.6 s top (with a release run beside it), inside the sign-off run | 39.9 s slice, 45.3 s top, each with a release run beside it | sign-off `bench` |
| Coverage | 90% lines and branches | 99.4% and 98.7% (top) | 99.4% and 98.7% | sign-off `coverage` |
| Admit loop | at least +150 ps at sign-off (release 1.2) | +177.6 ps | +218.1 ps | `make admit-loop` |
| Equality with the bit clear | responses cycle for cycle | | proved and traced equal | `make eco-admit-equiv`, `make eco-admit-compare` |

The SRAM figures rest on the kit's typical-only views and are estimates. The
cell counts include the clock tree, hold cells, repair and port buffers.
`make power-classes` splits each level's sign-off power by class of cell
(run 018: the slice 45.756 mW, 41.964 mW of it in its SRAMs).

## Hand-off

`make handoff` writes the views of both revisions under `build/handoff/`:
`mrr_top` and `mrr_slice` for the base revision, `mrr_top_eco` and
`mrr_slice_eco` for the atomic quiesce revision. Each folder holds the GDS,
the LEF, Liberty at the slow, fast and typical corners, the routed netlist,
the SPEF (one extraction serves every corner, since the kit has one set of RC
rules), and an SDC for each mode (`_func.sdc`, `_shift.sdc`). The top's GDS
contains its slices. `doc/integration.rst` gives the integration notes.

## Use

The repository builds from its own checkout and the installed tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks of both revisions, the update port's proof against release 1.0, the slice through global placement with its equivalence check, the early sign-off of both placed levels, and the floorplan checks with their bad inputs |
| `make slice-final top-final` | Both levels of the base revision from RTL to routed database and GDS |
| `make slice-eco-final top-eco-final` | The atomic quiesce ECO on the base databases, from `eco/rtl.patch` |
| `make signoff` | Both revisions of every level from a clean checkout to GDS, then the sign-off command on the four configurations one after another, and the project's own checks |
| `make handoff` | The hand-off views of both revisions under `build/handoff/` |
| `make check-own`, `make check-eco-layout` | Scan shift, four-state reset, flat timing, clock window and level figures, on each revision |
| `make admit-equiv`, `make eco-admit-equiv` | Proofs that the restructured admit queue equals the plain one, and the patched one with the bit clear the base one |
| `make eco-layers`, `make eco-layers-bad` | Each level's ECO GDS against the base, layer by layer and flat, with the placements at every level of hierarchy: only M1 to M9 and V1 to V8 may differ. Reports go to `build/checks_eco/`, and the bad case moves one inverter of the base slice |
| `make admit-loop` | The admit loop's paths on both revisions' slices, as their sign-off timed them |
| `make cell-classes`, `make hold-cells`, `make power-classes` | Cells of every stage by class, hold cells by what they serve, and each level's sign-off power by class |

`build/` should be a link to a scratch folder. Every stage is redone when
the content of its inputs changes.

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only `SIGNOFF PASS` from it is signed off. It also needs
OpenROAD, Yosys with SymbiYosys, Verilator and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each one
runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Own simulation models of both SRAM macros |
| `eco/` | The atomic quiesce change: RTL and testbench patches, their make rules and mutant list |
| `model/`, `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Tcl flow library and each level's settings, floorplan, clock and ECO scripts |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configurations and locked limits |
| `scripts/` | The project's own checks |
| `tests/` | Proofs, own testbenches and test inputs (`tests/cases/`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
