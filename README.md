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

Both levels are signed off: the sign-off command gave `SIGNOFF PASS` for
`mrr_slice` and for `mrr_top` in run 009 in `runs/`, on the RTL frozen at
commit 15b75e2 and the layouts of run 006. The figures below come from runs
007 and 009 unless a row names another run; the layouts and timing did not
change between them. `signoff/pending` is empty.

Closed: the whole RTL at full size (1,024 slots, 29 SRAMs), the testbench
against the reference model, both levels routed to GDS with no router or DRC
marker, timing at every corner in both modes, the clock window and skew,
static IR drop, the floorplan targets, scan, and the cycle-exact admit-loop
restructuring with its proof. Open: the atomic quiesce ECO, which is not
started, and a run of `make signoff` as one command from a clean checkout,
whose stages and sign-off runs were run separately on the same commits.

## Targets and results

The following table gives each target of the specification against the
measured result.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps), 28 ps setup uncertainty, 5% OCV | setup slack +142.2 ps slice, +40.9 ps top | 007, sign-off `slack` |
| Hold | 10 ps uncertainty, every corner | +11.2 ps slice, +12.2 ps top (FF) | 007, sign-off `slack` |
| Register-port clock | 200 MHz, asynchronous | every crossing bounded and listed | 007, sign-off `crossings`, `constrained` |
| Scan shift | 100 MHz | setup +473.7 ps, hold +37.2 ps at the top; 5 chains shift through | 007; `make check-scan` (run 006) |
| Port budgets | 425 ps in, 375 ps out; 2.5 ns register port | met from the mean clock arrival | 007, sign-off `sdc`, `slack` |
| Insertion delay | at most 590 ps to every flop and SRAM | 493.9 to 585.4 ps at SS, flat over the die | 007, `make check-clock-tree` |
| Skew | at most 100 ps | 91.5 ps SS, 41.5 ps FF, 59.1 ps TT, flat | 007, `make check-clock-tree` |
| SLVT share | at most 35% of cells | 0% at both levels | 007, `make check-figures` |
| Outline | about 2:1 | 377.1 x 199.8 um, 1.89:1 | 006, `make check-floorplan` in CI |
| Die area at RTL freeze | slice at most 12,520 um2, top at most 76,100 um2 | 12,399.8 um2 slice, 75,351.8 um2 top | 009, sign-off `goals` |
| Slice utilisation | 52% | 51.7% routed | 007, `make check-figures` |
| Channels | at most 10 um | 6.2 um | 007, `make check-figures` |
| Pins | sides and places of the plan | all in place | 007, `make check-floorplan` |
| Layers | slice M1 to M6, top M1 to M7 | met | 007, sign-off `routing` |
| Static IR drop | 3% a rail, 1% slice and 2% top, SRAMs at 4 mW | 0.43% slice, 1.62% top | 009 slice, 007 top, sign-off `ir` |
| Throughput | 4.25 G lookups/s | 4.000 lookups a cycle, 4.25 G/s | 007, `FIGURE lookups_per_cycle` |
| Latency | at most 12 cycles | 9 cycles | 007, `FIGURE latency_cycles` |
| Cells | about 25,000 a slice, 14,000 top | 20,555 a slice, 22,968 top (placed, with buffers) | 007, sign-off `placement` |
| Mutants | 26 of 30, 14 of 20 in control logic | slice 28 and 17, top 29 and 19 | 009, sign-off `mutants` |
| Admit loop | closed by cycle-exact restructuring | worst loop endpoint +99.1 ps to +124.2 ps at placement; proved equal | 003, `make admit-equiv`, `make admit-compare` |

The SRAM figures rest on the kit's typical-only views and are estimates.
The top's cell count includes the clock tree, the hold buffers at its SRAM
inputs and the port buffers, which the estimate did not count.

## Use

The repository builds from its own checkout and the installed tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the slice through global placement with its equivalence check, the early sign-off of both placed levels, and the floorplan check |
| `make slice-final top-final` | Both levels from RTL to routed database and GDS |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each level, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make check-own` | The project's own checks: scan shift, four-state reset, flat timing, clock window and level figures |
| `make admit-equiv` | The proof that the restructured admit queue equals the plain one cycle for cycle |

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
| `model/`, `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Tcl flow library and each level's settings, floorplan, clock and ECO scripts |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `tests/` | Proofs, own testbenches and test inputs (`tests/cases/`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
