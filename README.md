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

The picture shows the signed-off base revision (signal wires on Metal2 to
Metal5, SRAMs in light green), from run `closure-base` with the flow of
commit 37677f0.

## Status

The base revision is signed off: `signoff run signoff/waialeale.toml`
gave SIGNOFF PASS on the routed, ECO-repaired and filled layout of run
`closure-base` (RTL of commit 1de52b0, flow of commit 37677f0, views of
commit 49599c1), with every check run, DRC included, and wrote
`runs/signoff.csv`. The project's own checks passed on that layout ahead of
it, as `make signoff` runs them: the floorplan check with the routed
utilization within one point of 50%, the scan shift of all eight chains
and its fault case, the four-state reset simulation and its fault case.
The run began as one `make signoff-base` from an empty build folder. Its
routing stage was kept, and the ECO rounds were run again from it as the
ECO script changed; for the commits that change only the second round the
first round's stamp was written again rather than the round run again.
The sign-off command was then run by hand, as `make signoff` runs it but
with `--record`, once the views were committed. One `make signoff` from a
clean checkout of the final commit has not been run in one piece. Run
record "Routed ECO in two rounds, with clock delay for the last misses"
gives the stages, the misses of the first sign-off and the ECO changes
that closed them:

- Setup at the slow corner +0.023 ns (`u_trellis.metric`, the
  forward recursion) and hold +0.019 ns at every corner, in both modes. The routed ECO now runs twice. Its first round repairs on
  the extraction, buffers each driver still over the slew limit, delays
  the clock of a register whose setup its repair leaves missed where that
  register's own paths and hold leave room, and delays the clock gate of
  the sample input registers, which the tree had clocked ahead of the port
  registers' mean. Its second round only delays clocks, judged on its own
  extraction.
- No pin misses a slew, capacitance or fanout limit, SRAM pins included,
  and every clock pin is under 150 ps at the typical corner.
- The registers on port paths lie within 0.5 ns of their clock's mean
  arrival at every corner (0.447 ns worst, an LLR output register, at the
  slow corner), where the first sign-off read the sample input registers
  0.514 ns ahead.
- The die is 2,820.00 x 1,769.04 um (4.989 mm2, goal at most 5.1 mm2) at
  49.6% routed utilization (floorplan check on the routed DEF). Static IR drop is 0.134% (1.61 mV) on VSS and
  0.123% (1.47 mV) on VDD, at 39.6 mW for the sustained workload.
- On this machine the routing stage took 3,796 s and the two ECO rounds
  1,264 s and 657 s on eight threads.

The shrink revision is not signed off. Built as an ECO on the base's scan
database beside run `closure-base` (run record "Shrink revision from the
closure run"), it misses setup by 0.039 ns on 13 endpoints (TNS
-0.271 ns) at the slow corner, in the solver's register file
(`u_chol.wide_value` to `u_chol.g_file[*].stored_mant`). The second ECO
round passed over 26 registers whose hold, 0.146 to 0.167 ns, would have
kept less than 0.05 ns after a delay cell of 0.12 ns. Every other check of its sign-off passed, DRC, LVS, the frozen logic and
signal pins against the base's scan database, its outline goal
(2,820.00 x 1,583.82 um) and its routed utilization of 55.4% included, and
its views are committed under `views/shrink`.
`signoff/pending` lists its open rows. Release 1.0 waits for the shrink's
sign-off.

The RTL of commit 1de52b0 (the MAC array's carry-save sum across the lanes
and the registered coefficient index) is the one signed off. The bench is
bit-exact at 10,382 cycles, and 28 of 30 and 20 of 20 mutants are caught.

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
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | signed-off WNS +0.023 ns, no endpoint missed | `closure-base`, 37677f0 |
| Hold, all corners | >= 0 | signed-off +0.019 ns | `closure-base`, 37677f0 |
| Placed WNS, slow corner, func | >= -0.42 ns | 0.000 ns, TNS 0 (eight threads) | `closure-base`, 4b78571 |
| Clock-pin slew, typical corner | <= 150 ps | signed-off 80.6 ps worst; 95.7 ps after the tree | `closure-base`, 37677f0 |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.447 ns worst (slow corner) | `closure-base`, 37677f0 |
| Ring clock | 40 ns, 16 ns port budgets | met in the sign-off | `closure-base`, 37677f0 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | `closure-base` sign-off bench, 1de52b0 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | `closure-base` sign-off bench, 1de52b0; least over the runs at 2027f0b |
| Utilization, base | 50% routed, within one point | 49.6% routed | `closure-base`, 37677f0 |
| Die area, base | at most 5,100,000 um2 (goal) | 4,988,693 um2 (2,820.00 x 1,769.04 um) | `closure-base`, 37677f0 |
| Utilization, shrink | 56% routed, within one point | 55.4% routed | `closure-shrink`, 37677f0 |
| Die area, shrink | at most 4,466,373 um2 (goal) | 4,466,372 um2 (2,820.00 x 1,583.82 um) | `closure-shrink`, 37677f0 |
| Core clock, shrink | 8.333 ns, WNS >= 0 | WNS -0.039 ns, 13 of 19,854 endpoints, not signed off | `closure-shrink`, 37677f0 |
| Static IR drop | <= 3% per rail | 0.134% (1.61 mV) on VSS at 39.6 mW | `closure-base`, 37677f0 |
| Cells | about 33,000 (estimate) | 77,618 at the floorplan (ties before sharing), 9,561 flops | `closure-base`, 1de52b0 RTL |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | `closure-base` sign-off, 1de52b0 |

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

`make test` runs its three parts side by side: the function checks on six
jobs, the flow on eight threads and the reset simulations after synthesis.
On a clean clone of commit a6f7652 with an empty home folder, `.ci/run`
passed and `make test` took 680 s on an otherwise idle machine (782 s for
commit 68739ec beside two sign-off DRC runs).

A whole `make signoff` from a clean checkout has not been timed in one
piece. Its stages, as run record "Routed ECO in two rounds, with clock
delay for the last misses" gives them for run `closure-base` on eight
threads, add up to about 2 hours 5 minutes for the base from synthesis to
its views (routing 3,796 s, the two ECO rounds 1,264 and 657 s, the scan
and reset simulations about 5 minutes), and the base's sign-off command
took 60 minutes on eight jobs (DRC 3,578 s of it). The shrink's stages from its floorplan to
its views took about 2 hours 10 minutes (routing 4,677 s) and its sign-off
about 60 minutes (DRC 3,439 s), so both revisions take about 6 hours 15 minutes, one after the other.

`make place` builds the placed database alone (`VARIANT=shrink` for the
shrink revision, which starts from the base's scan database), and
`make picture` redraws the picture above.

`make prove-mutants` runs the mutant proofs, which take about 14
minutes on two threads and stay outside `make test` for that reason.
`make prove-mutants-fault` runs the packer's proof on a mutation that is not
equivalent, which must end in a counterexample.

`make signoff` builds the routed, ECO-repaired and filled GDS of the base
revision from a clean checkout and judges it, and then does the same for the shrink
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

`make integration-figures` prints the figures that the integration notes
quote, as reStructuredText, from a routed revision's views, clock reports
and scan chains, and from its sign-off output where that exists. It builds
nothing and fails on any file or line that it cannot read.
