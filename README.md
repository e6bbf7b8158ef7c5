# Waialeale-IRC

Waialeale-IRC is the iterative interference-rejection GMSK equalizer of a GSM
base-station receiver chip. One block serves six carriers on two receive
antennas. For every normal burst it estimates a five-tap channel from the
training sequence and the interference covariance of the four real branches,
whitens the samples and runs a 16-state max-log-MAP equalizer, then
re-estimates channel and covariance from the soft symbols and equalizes again,
for four passes in all. The 116 LLRs of each burst leave on the east stream.
The block is flat in IHP SG13G2, for 120 MHz at the slow corner, with ten SRAM
macros and an eight-lane (`LANES`) multiply-accumulate array set to 7 lanes.

![Routed base revision](runs/base_route.png)

The picture shows the routed base revision (signal wires on Metal2 to
Metal5, SRAMs in light green), from run `readpath-base` at commit 4861d36.

## Status

The base revision is routed to a filled GDS, and it is not signed off. The
RTL, its reference model, the testbench, coverage and mutants, and the flow
through global placement run in CI, and `make signoff` builds the routed
layout from a clean checkout and judges it.

The first whole sign-off ran on the routed layout of commit ea2756f (run
record "Routing the base revision through the SRAM pockets"). The latest
routed layout is that of commit 4861d36 (run record "Sample buffer read path
and the ECO stage"). It moved the sample buffer's derotation to its write
port, which took the read path, the worst of the layout before it, from
-1.084 ns on 11 endpoints to -0.361 ns on one, buffered every data port,
and repaired antennas on the detailed wires. The command judged that layout in parts.
Routing, LVS, antennas, clocks, parasitics, corners, placement, the grid,
macros, equivalence with the RTL and the synthesized netlist, crossings,
power, IR drop, the SDC checks, gate simulation, size and structure passed,
and so did the project's scan shift and reset simulations. Setup misses by 0.863 ns on 273 endpoints, 140 of
them in the trellis, 69 in the solver and 61 in the MAC lanes, and hold by 0.047 ns on five scan
links at the fast corner, and the electrical limits are open. The routed
ECO written to repair them on extracted parasitics is switched off, because
its repair stopped on an inconsistent parasitics state. DRC was not judged
on this layout, and its goals check, which reads the bench's figures, ran
without them and did not judge. The routed floorplan check
found one scan chain ending on a flop that captures a ring-clock register;
the scan stage no longer does that (commit 1d6792b), but that layout keeps
the fault. `signoff/pending` lists every open miss with its figure and run.

RTL freeze is declared at commit ea8dd09, the last change of the RTL. The
routed die is 2,794.56 x 1,750.14 um (4.891 mm2) with a core of 4.815 mm2,
51.4% used (run `readpath-base`, 4861d36). The remaining misses are for the
flow. The shrink revision is not started.

The cell count is 2.3 times the planned estimate (Waialeale-IRC
Specification, section 6.2). Two mutants and one control mutant survive the
bench. Each is shown to change no port by reasoning or enumeration, and no
formal proof was run for them: the packer's occupancy never reaches the
mutated condition (all 17 reachable states enumerated), the solver stream's
active flag is cleared on every restart before it is read, and the
training-code register that the sequencer rewrites after its last carrier is
read only while a job runs, and every job is preceded by the selection that
sets it again.

## Targets

The table compares the specification's targets with the latest measured
figures. Each figure names the run and the commit that made it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -0.863 ns, TNS -59.12 ns, 273 endpoints | `readpath-base`, 4861d36 |
| Hold, slow and fast corners | >= 0 | routed -0.047 ns at the fast corner on 5 scan links; met at the slow and typical corners | `readpath-base`, 4861d36 |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +19.38 ns from `ring_in_valid`, the least among the ring paths | `readpath-base`, 4861d36 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, ea8dd09 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | bench, ea8dd09; a938121 |
| Utilization, base | 50% routed | 51.4% routed (core 4.815 mm2, die 4.891 mm2) | `readpath-base`, 4861d36 |
| Utilization, shrink | 56% routed | not built | |
| Static IR drop | <= 3% per rail | 0.098% (1.17 mV) on the worse rail at 38.47 mW | `readpath-base`, 4861d36 |
| Cells | about 33,000 (estimate) | 76,764 in the scan netlist | `readpath-base`, 4861d36 |
| Mutants caught | 85% and 70% | 28 of 30, 19 of 20 | `signoff run --only mutants`, ea8dd09 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, GMSK scenario generator and case generator |
| `tests/cases/` | generated test cases (stimulus, expected LLRs, expected counters) |
| `tests/unit/` | unit benches of the solver, MAC array, trellis and control units |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
the block, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, Python 3 with NumPy, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian
packages it needs.

## Test

The test command runs the model's self-test, the sign-off's lock, design,
bench, coverage and mutants checks, the flow through global placement with
its floorplan check, the early sign-off of the placed database, and the
four-state reset simulation of the synthesized netlist with its fault case:

```
make test
```

`make place` builds the placed database alone (`VARIANT=shrink` for the
shrink revision), and `make picture` redraws the picture above.

`make signoff` builds the routed and filled GDS from a clean checkout and
judges it. It runs the floorplan check on the routed layout (utilization,
macros, halos, pin sides, none in the shrink strip, routing layers, scan
chains), the scan shift simulation of the routed netlist through all eight
chains and its broken-chain fault case, the reset simulation and its fault
case, and then every check of the `signoff` command in both modes.
