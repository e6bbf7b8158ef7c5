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
Metal5, SRAMs in light green), from run `closure-channels-base` at commit
bb3fa6e.

## Status

The base revision is routed to a filled GDS, and it is not signed off. The
RTL, its reference model, the testbench, coverage and mutants, and the flow
through global placement run in CI, and `make signoff` builds the routed
layout from a clean checkout and judges it.

The first whole sign-off ran on the routed layout of commit ea2756f (run
record "Routing the base revision through the SRAM pockets"). The function,
logic, equivalence, crossing, power, IR-drop, grid and macro checks passed.
That layout's global route overflowed, so its detailed route stopped after
eight iterations with 960 violations and no antenna repair, and slack,
electrical limits, clock slew, antennas, routing, LVS and DRC stayed open.
Commit bb3fa6e then took the global-route overflow to 0, the setup WNS
after the clock tree from -1.795 to -0.304 ns and the register clock spread
from 1.825 to 0.682 ns (run record "Channel blockages, chain removal and
pocket clock roots"). Its detailed route ended without a violation, and the
command's timing, layout and LVS checks judged it: routing, LVS, clocks and
hold at every corner passed, and the setup WNS is -1.084 ns on 183
endpoints, the worst of them at the sample buffer's read select. Its DRC
and its function and logic checks were not run, and antennas after the
detailed route and electrical limits remain open. `signoff/pending` lists
every open miss with its figure and run.

RTL freeze is not declared, because the routed setup misses call for one
more register on the sample buffer's read select. The routed die is
2,794.56 x 1,750.14 um (4.891 mm2) with a core of 4.815 mm2, 51.1% used
(run `closure-channels-base`, bb3fa6e). The shrink revision is not started.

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
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -1.084 ns, TNS -36.94 ns, 183 endpoints | `closure-channels-base`, bb3fa6e |
| Hold, slow and fast corners | >= 0 | routed +0.009 ns, met at the slow, typical and fast corners | `closure-channels-base`, bb3fa6e |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +20.06 ns from `ring_in_valid`, the least among the ring paths listed | `closure-channels-base`, bb3fa6e |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, a938121 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 175 (least over the runs, at a strobe 443 cycles late) | bench, a938121 |
| Utilization, base | 50% routed | 51.1% routed (core 4.815 mm2, die 4.891 mm2) | `closure-channels-base`, bb3fa6e |
| Utilization, shrink | 56% routed | not built | |
| Static IR drop | <= 3% per rail | 0.13% VDD, 0.10% VSS at 38.9 mW | `route-pockets-base`, ea2756f |
| Cells | about 33,000 (estimate) | 76,803 in the scan netlist, 9,742 of them ties | `place-timing-base`, a938121 |
| Mutants caught | 85% and 70% | 28 of 30, 19 of 20 | `make test-function`, a938121 |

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
