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

**Release 1.1 is signed off.** It is both revisions at both levels as
built from commit 2cbebcc. One `make signoff` from a clean clone of that
commit (run 016 in `runs/`) rebuilt both revisions at both levels to GDS and
gave `SIGNOFF PASS` for all four configurations: `mrr_slice`, `mrr_top`,
`mrr_slice_eco` and `mrr_top_eco`, and every own check passed.
`signoff run --release` then gave `SIGNOFF PASS` on each configuration from
a clone of the same commit beside the locked limits (run 017). Later
commits add only the run records and documentation.

Release 1.0 (run 014, commit 619135f) was not signed off. The sign-off
command's mutant check could not simulate the update port: synthesis wrote
its merge lane select as a part-select starting below bit 0, which the
check's simulator read as if it started at bit 0, so the check stood open
with a `tool:` row at all four configurations. Release 1.1 writes that
select as a write of each lane at a constant slice (commit a5f17a5), proved
equal to the release 1.0 module (`make update-port-equiv`). Synthesis gives
the same netlists, so both revisions' layouts are byte for byte those of
release 1.0 (design review, finding R3-4).

Closed: both revisions at full size, routed to GDS with no router or DRC
marker; timing at every corner in both modes; the insertion window and skew
flat over the die; static IR drop; the floorplan and utilisation band; scan;
the mutant, coverage and gate-level checks with the update port drawn; the
admit loop's cycle-exact restructuring with its proof; the atomic quiesce
ECO as a scripted stage on the signed-off databases (108 cells added and 0
moved in a slice, none at the top), with the slice's frozen exceptions
written by the stage and checked against its configuration; and hand-off
views of both revisions. Open: the testbench's runs take 51 to 62 s
together inside a sign-off run, against the 40 s that the sign-off asks
for (a note, not a failed check; run 016).

The RTL is frozen at commit a5f17a5. The atomic quiesce revision is the
patch `eco/rtl.patch` on it.

## Targets and results

The following table gives each target of the specification against the
measured result of both revisions. Figures come from run 016, whose layouts
and sign-off figures equal those of run 014, unless a row names another run
or check.

| Target | Specification | Base revision | Atomic quiesce revision | Run or check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps), 28 ps setup uncertainty, 5% OCV | setup +142.2 ps slice, +58.3 ps top | +139.4 ps slice, +52.8 ps top | sign-off `slack` |
| Hold | 10 ps uncertainty, every corner | +11.2 ps slice, +5.8 ps top (FF) | +11.2 ps slice, +5.7 ps top | sign-off `slack` |
| Register-port clock | 200 MHz, asynchronous | every crossing bounded and listed | same | sign-off `crossings`, `constrained` |
| Scan shift | 100 MHz | setup +480.2 ps, hold +5.8 ps at the top; 5 chains shift | same layout at the top; 5 chains shift, 3,895 flops a slice | sign-off `slack`; `make check-scan`, `make check-eco-layout` |
| Port budgets | 425 ps in, 375 ps out; 2.5 ns register port | met from the mean clock arrival | met | sign-off `sdc`, `slack` |
| Insertion delay | at most 590 ps to every flop and SRAM | 493.9 to 585.4 ps at SS, flat | 494.4 to 585.5 ps at SS, flat | `make check-clock-tree`, `make check-eco-layout` |
| Skew | at most 100 ps | 91.5 ps SS, 41.5 ps FF, 59.1 ps TT, flat | 91.1 ps SS, 41.4 ps FF, 58.9 ps TT | as above |
| SLVT share | at most 35% of cells | 0% at both levels | 0% | `make check-figures` |
| Outline | about 2:1 | 377.1 x 199.8 um, 1.89:1 | same, frozen | `make check-floorplan` in CI |
| Die area at RTL freeze | slice at most 12,520 um2, top at most 76,100 um2 | 12,399.8 and 75,351.8 um2 | same | sign-off `goals` |
| Slice utilisation | 52%, band 49.5 to 52.5% routed | 51.7% | 51.8% | `make check-figures` |
| Channels | at most 10 um | 6.2 um | 6.2 um | `make check-figures` |
| Pins | sides and places of the plan | all in place | frozen | `make check-floorplan`; ECO `[frozen]` |
| Layers | slice M1 to M6, top M1 to M7 | met | met | sign-off `routing` |
| Static IR drop | 3% a rail, 1% slice and 2% top, SRAMs at 4 mW | 0.43% slice, 1.62% top | 0.43% slice, 1.62% top | sign-off `ir` |
| Throughput | 4.25 G lookups/s | 4.000 lookups a cycle | 4.000 lookups a cycle | `FIGURE lookups_per_cycle` |
| Latency | at most 12 cycles | 9 cycles | 9 cycles | `FIGURE latency_cycles` |
| Cells | about 20,600 a slice and 19,600 top (corrected plan) | 20,555 a slice, 19,603 top | 20,620 a slice, 19,603 top | sign-off `placement` |
| ECO size | at most 200 cells a slice, 50 top, added or moved | | 108 added, 0 moved (slice); 0 (top) | sign-off `frozen`, `goals` |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels, and 10 of 10 hand mutants of the new term | sign-off `mutants`, `make eco-mutants` |
| Testbench time | all runs under 40 s together (sign-off guide) | 52.2 s slice, 51.1 s top, inside the sign-off run | 54.3 s slice, 62.3 s top | sign-off `bench`; open |
| Coverage | 90% lines and branches | 99.4% and 98.7% (top) | 99.4% and 98.7% | sign-off `coverage` |
| Admit loop | one cycle, closed by restructuring | +197.8 ps at sign-off (+124.2 ps placed, run 003) | +212.7 ps at sign-off | `make admit-loop`, run 015 |
| Equality with the bit clear | responses cycle for cycle | | proved and traced equal | `make eco-admit-equiv`, `make eco-admit-compare` |

The SRAM figures rest on the kit's typical-only views and are estimates. The
cell counts include the clock tree, hold cells at the SRAM and slice inputs,
repair and port buffers (run 010).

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
| `make admit-loop` | The admit loop's paths on both revisions' slices, as their sign-off timed them |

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
