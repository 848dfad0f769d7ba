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

**Release 1.3** adds a spare-cell fabric to the base layers of both levels
and rebuilds the atomic quiesce revision as a metal-only change on it, so
that both revisions share every base mask. All four configurations give
`SIGNOFF PASS`, from two runs on clean clones. `make signoff` on commit
8324d13 (run 020 in `runs/`) signed off both levels of the base revision,
`mrr_slice` and `mrr_top`; its sign-off of the patched slice then failed
its slew check, and the run was stopped. Commit a398d8a added slew repair
to the ECO stage, and run 021 rebuilt every layout from a clean clone (the
base revision's byte for byte), gave `SIGNOFF PASS` for `mrr_slice_eco`
and `mrr_top_eco`, and passed every own check. `signoff run --release`
then gave `SIGNOFF PASS` on each of the four configurations, one at a time
with nothing beside it, from a clone beside the locked limits, the record
check comparing every figure (run 022).

A slice carries 291 spares (NAND2, INV, NOR2, OAI21, AOI21, buffers, scan
flops and ties; 1.7% of its 16,871 cells), a dense group of them at the
admit queue's control registers and the update port, and the top carries
125 (0.9%). Spare flops hang on clock leaves and sit in the scan chains.
The atomic quiesce revision takes 33 spares in each slice (24 gates and a
flop for its logic, 5 buffers and an inverter pair for its long wires) and
adds, removes, moves or resizes no cell at either level; its GDS
differs from the base revision's on M2 to M6 and V1 to V5 alone. No RTL,
target or limit changed.

Open: the admit loop of the atomic quiesce revision reads +102.4 ps at
sign-off against its target of +150 ps. Four mappings of the patch onto the
spares were tried (run 020, section 2), and the best stands in
`signoff/pending`. The loop's patch joins the queue entries' operation bits
at the slice's south edge with the decision 100 um north of them, through
x1 spare gates, and a metal-only change may not resize them. No single
`make signoff` gave all four verdicts: run 020 stopped at the patched
slice, and run 021 signed off the patched configurations on the same base
layouts. The testbench's summed time was over the sign-off's 40 s in three
of the four sign-off runs (40.0 to 55.7 s), which ran beside other work or
with eight jobs. The routed slice's utilisation is 52.4%, inside its 52.5%
limit with little room.

Release 1.2 (runs 018 and 019, commit 624bf92) took out the hold cells and
repair buffers that release 1.1 spent on no function, and re-derived the
slice at 52%; its atomic quiesce revision added 103 cells to each slice.
Release 1.1 (runs 016 and 017, commit 2cbebcc) was signed off with the same
RTL and the layouts of release 1.0. Release 1.0 (run 014, commit 619135f)
was not signed off: the sign-off command's mutant check could not simulate
the update port's merge lane select, which release 1.1 rewrote as a write
of each lane at a constant slice (design review, finding R3-4).

Closed: both revisions at full size, routed to GDS with no router or DRC
marker; timing at every corner in both modes; the insertion window and skew
flat over the die; static IR drop; the floorplan and utilisation band;
scan through every chain with its spare flops; the mutant, coverage and
gate-level checks; the base revision's admit loop; the metal-only ECO as a
scripted stage with no cell changed, its frozen base layers and its layer
comparison; and the equivalence of the patched slice. The hand-off views
(`make handoff`) were last built for release 1.2 and have not been built
from the layouts of release 1.3.

The RTL is frozen at commit a5f17a5. The atomic quiesce revision is the
patch `eco/rtl.patch` on it.

## Targets and results

The following table gives each target of the specification against the
measured result of both revisions. Figures come from run 020 unless a row
names another run or check.

| Target | Specification | Base revision | Atomic quiesce revision | Run or check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps), 28 ps setup uncertainty, 5% OCV | setup +153.3 ps slice, +127.3 ps top | +102.4 ps slice, +125.8 ps top | sign-off `slack` |
| Hold | 10 ps uncertainty, every corner | +11.2 ps slice, +6.6 ps top (FF) | +10.8 ps slice, +6.6 ps top (FF) | sign-off `slack` |
| Register-port clock | 200 MHz, asynchronous | every crossing bounded and listed | same | sign-off `crossings`, `constrained` |
| Scan shift | 100 MHz | setup +469.8 ps, hold +27.8 ps at the top; 5 chains shift, 3,906 flops a slice and 3,629 at the top | same layout at the top; 5 chains shift | sign-off `slack`; `make check-scan`, `make check-eco-layout` |
| Port budgets | 425 ps in, 375 ps out; 2.5 ns register port | met from the mean clock arrival | met | sign-off `sdc`, `slack` |
| Insertion delay | at most 590 ps to every flop and SRAM | 497.4 to 582.5 ps at SS, flat | 497.5 to 582.7 ps at SS, flat | `make check-clock-tree`, `make check-eco-layout` |
| Skew | at most 100 ps | 85.0 ps SS, 52.9 ps FF, 61.5 ps TT, flat | 85.2 ps SS, 52.9 ps FF, 61.5 ps TT | as above |
| SLVT share | at most 35% of cells | 0% at both levels | 0% | `make check-figures` |
| Outline | about 2:1 | 365.0 x 199.8 um, 1.83:1 | same, frozen | `make check-floorplan` in CI |
| Die area at RTL freeze | slice at most 12,520 um2, top at most 76,100 um2 | 11,676.1 and 72,935.0 um2 | same | sign-off `goals` |
| Slice utilisation | 52%, band 49.5 to 52.5% routed | 52.4% | 52.4% | `make check-figures` |
| Channels | at most 10 um | 9.1 um | 9.1 um | `make check-figures` |
| Pins | sides and places of the plan | all in place | frozen | `make check-floorplan`; ECO `[frozen]` |
| Layers | slice M1 to M6, top M1 to M7 | met | met | sign-off `routing` |
| Static IR drop | 3% a rail, 1% slice and 2% top, SRAMs at 4 mW | 0.44% slice, 1.65% top | 0.44% slice, 1.65% top | sign-off `ir` |
| Throughput | 4.25 G lookups/s | 4.000 lookups a cycle | 4.000 lookups a cycle | `FIGURE lookups_per_cycle` |
| Latency | at most 12 cycles | 9 cycles | 9 cycles | `FIGURE latency_cycles` |
| Cells | about 16,900 a slice and 13,500 top (plan of release 1.3, spares counted) | 16,871 a slice, 13,506 top | 16,871 a slice, 13,506 top | sign-off `placement` |
| Spares | slice at least twice the mapped patch of each type and at most 3% of cells; top about 1%, at least 4 flops | 291 a slice (1.7%), 12 flops; 125 top (0.9%), 6 flops | 231 spare gates and flops a slice left free | `make cell-classes`, the ECO stage's report |
| Hold cells and repair buffers | release 1.2: at most 1,500 and under 1,218 a slice, 1,200 and 2,800 top | 262 and 1,205 a slice, 104 and 1,552 top | | `make hold-cells`, `make cell-classes` |
| ECO size | no cell added, removed, moved or resized; at most 200 a slice | | 0 added, 0 removed, 0 moved, 0 resized; 33 spares taken a slice; 0 at the top | sign-off `frozen`, `goals` |
| ECO masks | only routing metals and vias differ | | M2 to M6 and V1 to V5 differ at both levels; every other layer, cell and placement equal | `make eco-layers` |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels, and 10 of 10 hand mutants of the new term | sign-off `mutants`, `make eco-mutants` |
| Testbench time | all runs under 40 s together (sign-off guide) | 40.0 s slice (with a CI run beside it), 34.9 s top | 46.6 s slice, 55.7 s top, with eight jobs and the own checks beside the top | sign-off `bench` |
| Coverage | 90% lines and branches | 99.4% and 98.7% (top) | 99.4% and 98.7% (top) | sign-off `coverage` |
| Admit loop | at least +150 ps at sign-off | +186.4 ps | +102.4 ps (open) | `make admit-loop` |
| Equality with the bit clear | responses cycle for cycle | | proved and traced equal | `make eco-admit-equiv`, `make eco-admit-compare` |

The SRAM figures rest on the kit's typical-only views and are estimates. The
cell counts include the clock tree, hold cells, repair and port buffers and
the spares. `make power-classes` splits each level's sign-off power by class
of cell (run 020: the slice 45.510 mW, 41.965 mW of it in its SRAMs).

## Hand-off

`make handoff` writes the views of both revisions under `build/handoff/`:
`mrr_top` and `mrr_slice` for the base revision, `mrr_top_eco` and
`mrr_slice_eco` for the atomic quiesce revision. Each folder holds the GDS,
the LEF, Liberty at the slow, fast and typical corners, the routed netlist,
the SPEF (one extraction serves every corner, since the kit has one set of RC
rules), and an SDC for each mode and speed grade (for example
`mrr_top_func_1062mhz.sdc` and `mrr_top_func_1250mhz.sdc`). The top's GDS
contains its slices. `doc/integration.rst` gives the integration notes.

## Use

The repository builds from its own checkout and the installed tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks of both revisions, the update port's proof against release 1.0, the slice through global placement with its equivalence check, the early sign-off of both placed levels, and the floorplan and configuration grade checks with their bad inputs |
| `make slice-final top-final` | Both levels of the base revision from RTL to routed database and GDS |
| `make slice-eco-final top-eco-final` | The atomic quiesce ECO on the base databases, from `eco/rtl.patch` |
| `make signoff` | Both revisions of every level from a clean checkout to GDS, then the sign-off command on the eight configurations (both revisions at both speed grades) one after another, and the project's own checks |
| `make handoff` | The hand-off views of both revisions under `build/handoff/` |
| `make check-own`, `make check-eco-layout` | Scan shift, four-state reset, flat timing, clock window and level figures, on each revision |
| `make admit-equiv`, `make eco-admit-equiv` | Proofs that the restructured admit queue equals the plain one, and the patched one with the bit clear the base one |
| `make eco-layers`, `make eco-layers-bad` | Each level's ECO GDS against the base, layer by layer and flat, with the placements at every level of hierarchy: only M1 to M9 and V1 to V8 may differ. Reports go to `build/checks_eco/`, and the bad case moves one inverter of the base slice |
| `make admit-loop` | The admit loop's paths on both revisions' slices at both speed grades, as their sign-off timed them |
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
