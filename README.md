# FULDA-MRR

FULDA-MRR is the MMIO range registry of a scale-up pod switch. It maps a
48-bit pod address to the endpoint and tenant that own it, and checks every
read, write or atomic against the aperture's permissions and the requester's
tenant. Four hardened lookup slices, one for each port group, each hold a
full replica of a 1,024-aperture table and answer one lookup a cycle. The
top level holds the update engine, the master table, the denied-access log
and a 32-bit register port. The design is built in ASAP7 with 29 SRAMs, in
two speed grades from one mask set, 1.0625 GHz and 1.25 GHz at the slow
corner.

![Routed top level](doc/img/mrr_top.png)

## Status

**Not signed off at the last commit.** The register port now raises
`reg_ack` only after it has sampled `reg_req` at 1 on three `reg_clk` edges
in a row, so the acknowledge of an access that the core performs again
after `rst_n` is never taken for the master's next access ("FULDA-MRR
interface specification", sections 2.3 and 7). The RTL is frozen at
b359531, and the top of both revisions was laid out again from RTL; the
slices are those of release 1.6. In run 030, one `make signoff` with
`--record` on a clean clone of commit 7ce3b75, the four slice
configurations give `SIGNOFF PASS` and every own check passes, but the four
top configurations fail `crossings`: `reg_req` into the port's own
`reg_clk` flops had no crossing entry. The next commit lists that path, and
`signoff run --only crossings` of both top grades on run 030's layouts then
passes. A whole `make signoff` with it has not been run, and
`runs/signoff.csv` still holds run 028's figures. `runs/030-held-acknowledge.rst`
records the run. Figures below are from run 028 (release 1.6, released at
faa6433) unless marked run 030. Run 030's top reads +114.7/+36.7 ps setup
(ECO +105.8/+27.8 ps) and +4.3 ps hold at FF, with 13,475 cells.

The atomic quiesce revision takes 39 spares in each slice (27 gates, the
flop and 11 buffers), adds, removes, moves or resizes no cell, and differs
from the base on M2 to M6 and V1 to V5 alone. No SLVT cell is used at
either level.

Open: no single `make signoff` has passed all eight configurations at the
last commit (see above). The testbench's summed time was over the
sign-off's 40 s in the sign-offs of runs 028 to 030 (43 to 61 s in run
030). The top's hold at FF is +2.3 ps in run 028 and +4.3 ps in run 030, on
input ports into the slices. The patched top keeps +22.3 ps of setup at
800 ps in run 028 (+27.8 ps in run 030). The locked testbench drives the
register port 1.25 ns after each edge, so the three-sample rule was run at
the 2.5 ns budget's end only in a scratch copy. No delay-cell spare and no
spare flop on `reg_clk` are kept.

Release 1.5 (runs 026 and 027, commit 38dbc4e) gated each slice's
`req<i>_ready` with its synchronised reset and kept the register read data
out of the core reset, and was released. Release 1.4 (runs 023 to 025, commits 0e632b0 and 2a5be6b) added the
1.25 GHz grade and was recorded, not released. Release 1.3 (runs 020 to
022, commit 19c8d78) put the spare-cell fabric into the base layers and
rebuilt the atomic quiesce revision as a metal-only change on it; its admit
loop read +102.4 ps against +150 ps. Release 1.2 (runs 018 and 019, commit
624bf92) took out the hold cells and repair buffers that release 1.1 spent
on no function, and re-derived the slice at 52%; its atomic quiesce
revision added 103 cells to each slice. Release 1.1 (runs 016 and 017,
commit 2cbebcc) was signed off with the same RTL and the layouts of release
1.0. Release 1.0 (run 014, commit 619135f) was not signed off: the sign-off
command's mutant check could not simulate the update port's merge lane
select, which release 1.1 rewrote as a write of each lane at a constant
slice (design review, finding R3-4).

Closed: both revisions at full size and both grades, routed to GDS with no
router or DRC marker; timing at every corner in both modes; the insertion
window and skew flat over the die; flat timing at both periods; static IR
drop at each grade's shares and SRAM power; the floorplan and utilisation
band; scan through every chain with its spare flops; the mutant, coverage
and gate-level checks; the admit loop of both revisions; the metal-only ECO
as a scripted stage with no cell changed, its frozen base layers, its layer
comparison and whole-chip XOR; the equivalence of the patched slice; and
the hand-off views with an SDC for each grade and mode.

The RTL is frozen at commit b359531. The atomic quiesce revision is the
patch `eco/rtl.patch` on it.

## Targets and results

The following table gives each target of the specification against the
measured result of both revisions at both grades. Figures come from run
028 unless a row names another run or check.

| Target | Specification | Base revision | Atomic quiesce revision | Run or check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps) and 1.25 GHz (800 ps), 28 ps setup uncertainty, 5% OCV; at least +20 ps at 800 ps | 941 ps: +159.8 ps slice, +109.2 ps top; 800 ps: +81.8 ps slice, +31.2 ps top | 941 ps: +149.1 ps slice, +100.3 ps top; 800 ps: +47.1 ps slice, +22.3 ps top | sign-off `slack` |
| Hold | 10 ps uncertainty, every corner, both modes | +9.1 ps slice, +2.3 ps top (FF), both grades | +9.1 ps slice, +2.2 ps top (FF), both grades | sign-off `slack` |
| Register-port clock | 200 MHz, asynchronous | every crossing bounded to one core period and listed | same | sign-off `crossings`, `constrained` |
| Scan shift | 100 MHz | setup +575.4 ps (+434.4 ps in the 1.25 GHz configurations), hold +2.3 ps at the top; 5 chains shift, 3,906 flops a slice and 3,629 at the top | same layout at the top; 5 chains shift | sign-off `slack`; `make check-scan`, `make check-eco-layout` |
| Port budgets | 425 ps in, 375 ps out at 1.0625 GHz; 362 and 319 ps at 1.25 GHz; 2.5 ns register port | met from the mean clock arrival at both grades | met | sign-off `sdc`, `slack` |
| Flat timing | both periods, across the hierarchy | 941 ps: +142.7 ps SS; 800 ps: +64.7 ps SS; hold +5.7 ps FF | 941 ps: +135.4 ps SS; 800 ps: +38.0 ps SS; hold +5.7 ps FF | `make check-flat-timing`, `make check-eco-layout` |
| Insertion delay | every flop and SRAM within 490 to 590 ps at SS | 508.3 to 585.6 ps, flat | 508.3 to 585.8 ps, flat | `make check-clock-tree`, `make check-eco-layout` |
| Skew | at most 100 ps | 77.3 ps SS, 42.9 ps FF, 54.0 ps TT, flat | 77.5 ps SS, 43.0 ps FF, 54.1 ps TT | as above |
| SLVT share | at most 35% of cells | 0% at both levels | 0% | `make check-figures` |
| Outline | at least 1.8:1, channels at most 10 um | 367.3 x 199.8 um, 1.84:1; channels 9.1 um | same, frozen | `make check-floorplan` in CI, `make check-figures` |
| Die area | slice at most 12,520 um2, top at most 76,100 um2 | 11,751.5 and 73,388.1 um2 | same | sign-off `goals` |
| Slice utilisation | 52%, band 49.5 to 52.5% routed | 51.4% routed, 49.3% placed | 51.4% | `make check-figures`, `make check-floorplan` |
| Pins | sides and places of the plan | all in place | frozen | `make check-floorplan`; ECO `[frozen]` |
| Layers | slice M1 to M6, top M1 to M7 | met | met | sign-off `routing` |
| Static IR drop | 3% a rail: 1% slice and 2% top with SRAMs at 4 mW; 0.8% and 2.2% at 1.25 GHz with 4.71 mW | 1.0625 GHz: 0.47% slice, 1.66% top; 1.25 GHz: 0.55% slice, 1.95% top | 1.0625 GHz: 0.47% slice, 1.66% top; 1.25 GHz: 0.55% slice, 1.95% top | sign-off `ir` |
| Power, TT, workload | none | 45.88 mW slice, 223.07 mW top at 941 ps; 53.81 mW slice, 261.64 mW top at 800 ps | 45.88 mW slice, 223.08 mW top at 941 ps; 53.81 mW slice, 261.65 mW top at 800 ps | sign-off `power` |
| Throughput | 4.25 G lookups/s at 1.0625 GHz, 5.0 G at 1.25 GHz | 4.000 lookups a cycle | 4.000 lookups a cycle | `FIGURE lookups_per_cycle` |
| Latency | at most 12 cycles | 9 cycles | 9 cycles | `FIGURE latency_cycles` |
| Cells | about 16,900 a slice and 13,500 top (plan of release 1.3, spares counted) | 16,057 a slice, 13,532 top | 16,057 a slice, 13,532 top | sign-off `placement` |
| Spares | slice at least twice the mapped patch of each type and at most 3% of cells; top about 1%, at least 4 flops | 291 a slice (1.8%), 12 flops; 125 top (0.9%), 6 flops | 252 spare gates and flops a slice left free | `make cell-classes`, the ECO stage's report |
| ECO size | no cell added, removed, moved or resized; at most 200 a slice | | 0 added, 0 removed, 0 moved, 0 resized; 39 spares taken a slice; 0 at the top | sign-off `frozen`, `goals` |
| ECO masks | only routing metals and vias differ | | M2 to M6 and V1 to V5 differ at both levels; every other layer, cell and placement equal | `make eco-layers`, `make eco-xor` |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels and grades, and 10 of 10 hand mutants of the new term | sign-off `mutants`, `make eco-mutants` |
| Testbench time | all runs under 40 s together (sign-off guide) | 48 s slice, 47 s top at 941 ps; 45 s and 45 s at 800 ps (missed) | 61 s and 45 s at 941 ps; 61 s and 59 s at 800 ps (missed) | sign-off `bench` |
| Coverage | 90% lines and branches | 99.4% and 98.4% (top) | 99.4% and 98.4% (top) | sign-off `coverage` |
| Admit loop | at least +150 ps at 1.0625 GHz; positive at 1.25 GHz | +262.3 ps; +121.3 ps at 800 ps | +188.1 ps; +47.1 ps at 800 ps | `make admit-loop` |
| Equality with the bit clear | responses cycle for cycle | | proved and traced equal | `make eco-admit-equiv`, `make eco-admit-compare` |

The SRAM figures rest on the kit's typical-only views and are estimates. The
cell counts include the clock tree, hold cells, repair and port buffers and
the spares. `make power-classes` splits each level's sign-off power by class
of cell (run 028 at 941 ps: the slice 45.882 mW, 41.962 mW of it in its
SRAMs; the top 223.069 mW, 183.529 mW of it in its slices and 34.924 mW in
its SRAMs).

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
| `make signoff` | Both revisions of every level from a clean checkout to GDS, then the sign-off command on the eight configurations (both revisions at both speed grades) one after another with 14 jobs each, and the project's own checks. The eight sign-offs take about two and a half hours and the whole target about three and a half |
| `make handoff` | The hand-off views of both revisions under `build/handoff/` |
| `make check-own`, `make check-eco-layout` | Scan shift, four-state reset, flat timing, clock window and level figures, on each revision |
| `make admit-equiv`, `make eco-admit-equiv` | Proofs that the restructured admit queue equals the plain one, and the patched one with the bit clear the base one |
| `make eco-layers`, `make eco-layers-bad` | Each level's ECO GDS against the base, layer by layer and flat, with the placements at every level of hierarchy: only M1 to M9 and V1 to V8 may differ. Reports go to `build/checks_eco/`, and the bad case moves one inverter of the base slice |
| `make eco-xor`, `make eco-xor-bad` | The whole-chip XOR of every layer of the two revisions' top GDS, flat: only M1 to M9 and V1 to V8 may differ, and at least one must. About 5 minutes at four threads |
| `make admit-loop` | The admit loop's paths on both revisions' slices at both speed grades, as their sign-off timed them |
| `make cell-classes`, `make hold-cells`, `make power-classes` | Cells of every stage by class, hold cells by what they serve, and each level's sign-off power by class (`POWER_RUN_<level>` and `POWER_LIMITS_<level>` select a run and grade) |
| `make feeds` | The IR runs' feed points of both levels from the top's floorplan, for the sign-off configurations |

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
| `constraints/` | SDC of each level for the `func` and `shift` modes at both speed grades (`SPEED_GRADE`) |
| `flow/` | Tcl flow library and each level's settings, floorplan, clock and ECO scripts |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configurations of both grades, their shared parts and the locked limits |
| `scripts/` | The project's own checks |
| `tests/` | Proofs, own testbenches and test inputs (`tests/cases/`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
