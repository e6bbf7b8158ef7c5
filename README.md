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
Metal5, SRAMs in light green), from run `corner-rc-base` at commit afaab06.

## Status

The base revision is routed to a filled GDS, and it is not signed off. The
RTL, its reference model, the testbench, coverage and mutants, and the flow
through global placement run in CI, and `make signoff` builds the routed
layout and judges it.

The latest whole sign-off ran on the routed layout of commit afaab06, built
by `make signoff` (run record "Corner wire capacitance and the whole
sign-off"). Every check of the command ran on it, in both modes and at
every corner. Routing, antennas, LVS, DRC (no violation of the kit's 862
rules; density not checked), parasitics, corners, placement, the grid,
macros, equivalence with the RTL and the synthesized netlist, crossings,
power (39.5 mW), IR drop, the SDC checks, gate simulation, size, structure,
the bench, coverage, mutants and the goals passed, and so did the
project's routed floorplan check and its scan shift and reset simulations.
Hold is met at every corner. Setup misses by 1.233 ns on 277 endpoints: 51
in the solver, 153 in the MAC lanes, 71 in the trellis and 2 in the sample
buffer. Five trellis clock pins in an east pocket have 186 ps of slew at
the typical corner against 150, two clock nets drive 16 loads against 8,
and 40 pins at the slow corner are over the slew limit and 40 over the
capacitance limit. The routed ECO stays switched off. `signoff/pending`
lists every open miss with its figure and run.

The worst path of this layout and of the one before it runs from the
solver's conversion flag through the tap select and the tap's conversion
into the multiplier operand, about 8 ns of logic in one cycle. Commit
e1b7974, merged at 6153dd5, registers the tap select a cycle ahead with no
cycle added to the schedule. It took the placed WNS from -0.933 to
-0.535 ns (the same on six and eight threads), with the worst path
now on the sample buffer's SRAM read, and the bench, coverage and mutants
gave the same figures. No routed layout of it has been built yet. The
global-route repair of its first build stopped with GRT-0228; with buffer
removal switched off in that repair, as the flow now does, the repair ran
through and the global route read -1.272 ns against -1.813 for afaab06,
and that build was stopped before detailed routing. The clock
split that left the two fanout misses is fixed in the flow (commit
4b791bc), also not yet in a routed layout.

RTL freeze is declared at commit ea8dd09, and the solver's tap register
above is the only change since, made for the worst setup path of two routed
sign-offs. The routed die is 2,794.56 x 1,750.14 um (4.891 mm2) with a core
of 4.815 mm2, 51.8% used (run `corner-rc-base`, afaab06). The shrink
revision is not started.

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
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -1.233 ns, TNS -75.60 ns, 277 endpoints | `corner-rc-base`, afaab06 |
| Hold, slow and fast corners | >= 0 | routed +0.014 ns, met at every corner | `corner-rc-base`, afaab06 |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +20.19 ns from `ring_in_valid`, the least among the ring paths | `corner-rc-base`, afaab06 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, afaab06 and e1b7974 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | bench, afaab06 and e1b7974 |
| Utilization, base | 50% routed | 51.8% routed (core 4.815 mm2, die 4.891 mm2) | `corner-rc-base`, afaab06 |
| Utilization, shrink | 56% routed | not built | |
| Static IR drop | <= 3% per rail | 0.085% (1.03 mV) on the worse rail at 39.5 mW | `corner-rc-base`, afaab06 |
| Cells | about 33,000 (estimate) | 76,764 in the scan netlist | `readpath-base`, 4861d36 |
| Mutants caught | 85% and 70% | 28 of 30, 19 of 20 | `signoff run`, afaab06 and e1b7974 |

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
