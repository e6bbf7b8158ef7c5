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
Metal5, SRAMs in light green), from run `sram-lead-base` at commit 5508d65.

## Status

The base revision is routed to a filled GDS, and it is not signed off. The
RTL, its reference model, the testbench, coverage and mutants, and the flow
through global placement run in CI, and `make signoff` builds the routed
layout and judges it.

The latest whole sign-off ran on the routed layout of the solver's tap
register, built by `make signoff` from a clean build folder with the flow of
commit 5508d65 (run record "SRAM lead at placement and the tap register's
routed sign-off"). Every check of the command ran on it, in both modes and
at every corner, except the lock, which that checkout did not have beside it
(the lock check passed on its own from this one). DRC found no violation
(density not checked, SRAM insides not checked). Routing, antennas, LVS,
parasitics, corners, placement, the grid, macros, equivalence with the RTL
and the synthesized netlist, crossings, power (39.1 mW), IR drop (0.11% on
the worse rail), the SDC checks, gate simulation, size, structure, the
bench, coverage, mutants and the goals passed, and so did the project's
routed floorplan check and its scan shift and reset simulations. Hold is met
at every corner. Setup misses by 0.695 ns on 1,004 endpoints (720 in the
solver, 78 in the trellis and 206 in the MAC array), one trellis clock pin
has 167.5 ps of slew at the typical corner against 150, and 12 pins at the
slow corner are over the slew limit and 12 over the capacitance limit, with
SRAM data pins over their limits at the typical and fast corners.
`signoff/pending` lists every open miss with its figure and run.

Two RTL changes for timing followed the freeze at ea8dd09, each with the
bench bit-exact (burst 10,382 cycles), coverage passed and the same three
mutant survivors. The solver's tap register (e1b7974) took the solver's
conversion path off the worst list. The MAC lane sum became a Brent-Kung
carry tree with kept nodes (095750f), since synthesis had folded the 32-bit
addition into a 35-gate chain. Routed with the same flow (run `mac-sum-base`,
timing and electrical checks only), that RTL misses setup by 0.590 ns on
70 endpoints (6 in the sample buffer's read select, 44 in the trellis, 20
in the MAC array), with hold met and a clock-pin slew of 148.3 ps at the
typical corner; the SRAM output pins still exceed their capacitance limit
(86.4 fF against 64). No whole sign-off of that RTL has been run.

Placement now models the SRAM clock branch's lead as a latency of -0.9 ns on
the SRAM clock pins. With it the placed WNS is -0.396 ns for the
tap-register RTL (run `sram-lead-base`, commit bf7d1fd, eight threads) and
+0.004 ns for the MAC change (run `mac-sum-base`, commit 095750f, four
threads, and the same on eight in a rehearsal of CI on a clean checkout of
commit e464e39, whose `make test` passed in 1,665 s), against -0.535 ns
without it. A removal of mouth buffers whose driver sits in their own pocket
was tried and taken out again (run record "First build of the shrink
revision"), so such chains of mouth and repair buffers remain.

The shrink revision is now an ECO on the base's scan database (section 11.6
of the specification). Built so from the base at the present outline, it was
taken through the tree stage (run `shrink-eco`: -0.108 ns and 55.9% of the
core after the tree), and it has no routed layout. The routed base die is
2,794.56 x 1,750.14 um (4.891 mm2) with a core of 4.815 mm2 (run
`sram-lead-base`).

The cell count is 2.3 times the planned estimate (Waialeale-IRC
Specification, section 6.2). Two mutants and one control mutant survived the
bench on the RTL of commit e464e39, and `make prove-mutants` proves each of
them equivalent to the RTL by k-induction (Waialeale-IRC Specification,
section 14). The packer's
occupancy mutant is equivalent at the ports of `soft_out` only under the
sequencer's hold before the trellis of pass 1, which the proof takes as an
assumption. With free inputs it is not: an LLR written into SRAM 1 while a
beat waits on a stalled east port lets the mutated condition be reached.
The solver stream's
unreset flag is equivalent at the ports of `chol_solver` with free inputs,
although the restart does not clear all that it changes: the stream's
operand addresses stay stepped until its next task. The training-code
mutant is proven by three proofs, of the sequencer, the MAC array and the
trellis, joined by hand, and no proof of the whole block was run. Since the
trellis's register stage (commit bec8b54) the draw no longer picks it, and
its proofs, run on the current RTL, stand for the mutant as it was drawn
before.

## Targets

The table compares the specification's targets with the latest measured
figures. Each figure names the run and the commit that made it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -0.695 ns, TNS -206.3 ns, 1,004 endpoints | `sram-lead-base`, 5508d65 |
| Same, MAC change | 8.333 ns, WNS >= 0 | routed WNS -0.590 ns, TNS -12.39 ns, 70 endpoints (timing checks only) | `mac-sum-base`, 095750f |
| Hold, all corners | >= 0 | routed +0.010 ns, met at every corner | `sram-lead-base`, 5508d65 |
| Placed WNS, slow corner, func | >= -0.42 ns | +0.004 ns, TNS 0 (SRAM lead modelled; eight threads, the same as on four) | clean checkout of e464e39, `make test` |
| Same, tap-register RTL | >= -0.42 ns | -0.396 ns (SRAM lead modelled) | `sram-lead-base`, bf7d1fd |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +19.60 ns from `ring_in_valid`, the least among the ring port paths | `sram-lead-base`, 5508d65 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, 095750f |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | bench, 095750f |
| Utilization, base | 50% routed | 51.9% routed (core 4.815 mm2, die 4.891 mm2) | `sram-lead-base`, 5508d65 |
| Utilization, shrink | 56% routed | 55.9% after the tree, not routed | `shrink-eco`, ce4eff6 base |
| Static IR drop | <= 3% per rail | 0.11% (1.29 mV) on the worse rail at 39.1 mW | `sram-lead-base`, 5508d65 |
| Cells | about 33,000 (estimate) | 76,764 in the scan netlist | `readpath-base`, 4861d36 |
| Mutants caught | 85% and 70% | 28 of 30, 19 of 20 | `signoff run`, 5508d65 and 095750f |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, GMSK scenario generator and case generator |
| `tests/cases/` | generated test cases (stimulus, expected LLRs, expected counters) |
| `tests/unit/` | unit benches of the solver, MAC array, trellis and control units |
| `tests/formal/` | k-induction proofs of the surviving mutants, their miters and stand-ins |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | LEF abstract, timing models and pin table of each revision, generated by `make views` |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
the block, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys with Yices for the mutant proofs,
Python 3 with NumPy, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian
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
shrink revision, which starts from the base's scan database), and
`make picture` redraws the picture above.

`make prove-mutants` runs the mutant proofs, which take about 14
minutes on two threads and stay outside `make test` for that reason.
`make prove-mutants-fault` runs the packer's proof on a mutation that is not
equivalent, which must end in a counterexample.

`make signoff` builds the routed and filled GDS of the base revision from a
clean checkout and judges it, and then does the same for the shrink
revision, an ECO on the base's scan database (section 11.6 of the
specification). For each it runs the floorplan check on the routed layout
(utilization, macros, halos, pin sides, none in the shrink strip, routing
layers, scan chains, and for the shrink every signal pin against the
base's, with its moved-pin fault case), the scan shift simulation of the
routed netlist through all eight chains and its broken-chain fault case,
the hand-off views, and then every check of the `signoff` command in both modes, with
`signoff/waialeale.toml` for the base and `signoff/waialeale_shrink.toml`
for the shrink. The reset simulation of the shared synthesized netlist and
its fault case run with the base.

`make views` builds the hand-off views of a routed revision under
`build/REVISION/views` (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC and pin table), and `make update-views` copies the LEF, the Liberty
files and the pin table into `views/`, where the sign-off command holds
them equal to the built ones.
