# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Placed layout](doc/layout.png)

## Targets and results

TABLE

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the lock comparison, the
testbench and mutants through the sign-off command, the flow through global placement, the early
sign-off on the placed database, the floorplan and scan check, the cell audit and the self-tests of
the project's own checks, and closes with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make kit` | restricted copy of the kit's cell LEF and Liberty under build/kit |
| `make synth` | synthesis on the restricted list (build/synth/midships_stb.v) |
| `make place-global`, `make place` | floorplan, power grid, scan swap, global and detailed placement |
| `make bench` | the testbench, every run, on the RTL |
| `make model` | the two Murphi models (outside CI) |
| `make ci` | everything CI runs |

Tools the project needs, all installed on the machine: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Tcl with tcllib, and rumur for `make model`. The kit is the ASAP7 platform of
OpenROAD-flow-scripts, read where it lies ($FLOW_HOME, $PDK_ROOT). `build/` is a scratch folder;
every result is rebuilt from committed files.

## Documents

- doc/interface.rst: ports, handshakes, visibility and ordering rules, registers.
- doc/plan.rst: units, pipelines, memories, size, floorplan, clocking and power.
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them.
- doc/models.rst: the protocol models.
- runs/: the runs that decided something, with a table.
