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
Metal5, SRAMs in light green), from run `edge-base` (fifth try) with the
flow of commit ccaeb0a.

## Status

The base revision is not signed off. The RTL, its reference model, the
testbench, coverage, mutants and their proofs, and the flow through global
placement run in CI, and `make signoff` builds both revisions' routed
layouts and judges them.

The latest sign-off ran on the routed, ECO-repaired and filled layout of
run `edge-base` (fifth try, RTL of commit 2027f0b, flow of commit ccaeb0a,
run record "SRAM pin cells and exit buffers"). The command ran every check
but DRC, whose run did not finish in that session. The project's own routed
checks passed (floorplan check with 50.0% routed utilization, scan shift
of all eight chains, four-state reset simulation, and the clock report
after the tree). LVS,
equivalence, gate simulation, antennas, routing, grid, power, the bench,
coverage and the rebuilt views passed, and hold was met at every corner
(+0.013 ns). Against run `sram-lead-base`:

- Setup missed by 0.527 ns on 32 endpoints (TNS -7.849 ns), where it had
  missed by 0.695 ns on 1,004. The worst path runs from the trellis's held
  forward metrics in the east column's lowest pocket to the LLR pair
  maximum, through two buffers that the routed ECO's pocket rule inserted
  after its repair and never sized.
- No SRAM pin misses its limit at any corner, since the capture flops and
  input buffers are placed at the pin edge. Two pins are over the slew
  limit by 9 ps and one output over capacitance by 16 fF.
- Every clock pin is under 150 ps at the typical corner on the routed
  layout, as the command's clock check found (98.3 ps worst after the
  tree in the project's clock report).
- The die is 2,820.00 x 1,769.04 um (4.989 mm2, goal at most 5.1 mm2) at
  50.0% routed utilization.
- Detailed routing converged in eight iterations in 39 minutes, at global
  route reserves of 0.65 on Metal2 and 0.15 on Metal4 (commit f89af3c);
  the routing stage took 6,775 s and the routed ECO 2,666 s on eight
  threads.

The routed ECO now repairs the nets of the pocket buffers that it inserts
after its repair (commit 2a8795a). Its first version stopped in
legalization because the second repair resized locked cells, and the
corrected one has been run only up to legalization, where its estimate read
-0.356 ns on one endpoint (run record "Routed ECO with the pocket buffers
repaired"). `signoff/pending` lists every open miss with
its figure and run.

Since that run the MAC array's issue control compares registers, and its
accumulator and residual sums use the kept carry-tree adder, at no cycle
cost (commit 223efd2). On the global route this took the worst slack
before repair from -1.327 to -1.148 ns and the failing endpoints from
2,720 to 1,780, and after repair from -0.849 to -0.650 ns (run
`mac-issue-base`, stopped in detailed routing). After that run, the sum
across the lanes became carry-save rows into one kept adder and the
coefficient select starts from a registered index (commit 1de52b0, 10.68
to 8.49 ns and 6.07 to 3.35 ns in synthesis without wire). The bench stays
bit-exact at 10,382 cycles, 28 of 30 and 20 of 20 mutants are caught, and
all five mutant proofs pass on commit 1de52b0. No layout of commit 1de52b0
exists.

The shrink revision is an ECO on the base's scan database (section 11.6 of
the specification). Built so from the first try of run `edge-base`, it was
taken through the tree stage (run `shrink-eco`: -0.108 ns and 55.9% of the
core after the tree), and it has no routed layout.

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
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -0.527 ns, TNS -7.849 ns, 32 of 19,812 endpoints | `edge-base` fifth try, ccaeb0a |
| Same, MAC issue control | 8.333 ns, WNS >= 0 | -0.650 ns, TNS -113.2 ns on the global route after repair, not routed | `mac-issue-base`, 223efd2 |
| Hold, all corners | >= 0 | routed +0.013 ns (fast_1p32V_m40C), met at every corner | `edge-base` fifth try, ccaeb0a |
| Placed WNS, slow corner, func | >= -0.42 ns | 0.000 ns, TNS 0 (eight threads) | `edge-base` fifth try, ccaeb0a; `mac-issue-base`, 223efd2 |
| Clock-pin slew, typical corner | <= 150 ps | routed, no pin over 150 ps (sign-off clock check); 98.3 ps worst after the tree | `edge-base` fifth try, ccaeb0a |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +19.39 ns from `ring_in_valid`, the least among the ring port paths | `edge-base` fifth try, ccaeb0a |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, 2027f0b |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | bench, 2027f0b |
| Utilization, base | 50% routed, within one point | 50.0% routed | `edge-base` fifth try, ccaeb0a |
| Die area, base | at most 5,100,000 um2 (goal) | 4,988,693 um2 (2,820.00 x 1,769.04 um), routed | `edge-base` fifth try, ccaeb0a |
| Utilization, shrink | 56% routed | 55.9% after the tree, not routed | `shrink-eco`, ce4eff6 base |
| Static IR drop | <= 3% per rail | 0.13% (1.55 mV) on the worse rail (VSS) at 39.5 mW | `edge-base` fifth try, ccaeb0a |
| Cells | about 33,000 (estimate) | 76,943 in the scan netlist | `edge-base`, 2027f0b RTL |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | `signoff run`, 2027f0b and 1de52b0 |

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
On a clean clone of commit 4b78571 with an empty home folder, `.ci/run`
passed and `make test` took 518 s, beside a flow run on eight more threads
(synthesis 142 s, global placement 279 s, mutants 249 s). A whole `make
signoff` of the present flow has not yet run to its end. In run
`edge-base` (fifth try, eight threads) synthesis took 4 minutes, global
placement 10, placement 7, scan 3, the tree 9, routing 113 (6,775 s) and
the routed ECO 44 (2,666 s). The sign-off command without DRC took 39
minutes on four jobs, and DRC alone took about 100 minutes in run
`sram-lead-base`, so a clean run of the base alone takes about five and a
half hours, and of both revisions about eleven.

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
