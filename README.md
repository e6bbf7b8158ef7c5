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

The base revision is not signed off. The RTL, its reference model, the
testbench, coverage, mutants and their proofs, and the flow through global
placement run in CI, and `make signoff` builds both revisions' routed
layouts and judges them.

The latest whole sign-off ran on the routed layout of the solver's tap
register, built by `make signoff` from a clean build folder with the flow of
commit 5508d65 (run record "SRAM lead at placement and the tap register's
routed sign-off"). DRC, LVS, antennas, equivalence, gate simulation, power
(39.1 mW), IR drop (0.11%), the goals and the project's own routed checks
passed there, and hold was met at every corner. Setup missed by 0.695 ns on
1,004 endpoints, one trellis clock pin had 167.5 ps of slew at the typical
corner against 150, and 12 slew and 12 capacitance misses remained, with
SRAM data pins over their limits. `signoff/pending` lists every open miss
with its figure and run. The MAC change's routed timing (run `mac-sum-base`,
095750f) read -0.590 ns on 70 endpoints.

Since then the RTL and the flow have changed toward closure, and no routed
layout of the result exists yet (run record "SRAM pin cells and exit
buffers", run `edge-base`).

- RTL. The solver multiplier's 14-bit sums use the kept carry-tree adder of
  the MAC lanes (proven equal to addition), and the trellis LLR path has a
  register after the forward metrics at no cycle cost. The bench stays
  bit-exact (burst 10,382 cycles, least deadline slack 175), coverage
  passes, and 28 of 30 mutants and 20 of 20 control mutants are caught
  (commit 2027f0b).
- Flow. Each SRAM capture flop, a buffer at each logic-driven SRAM input
  and shared ties for the SRAMs' tied pins are placed along the pin edge
  before global placement. Ties are shared, eight pins a cell (9,950 tie
  cells down to about 2,500). A net driven inside a pocket of the SRAM
  columns leaves through an exit buffer at its own mouth. Long clock leaves
  are split, and the project's clock report fails on a clock pin over
  150 ps at the typical corner before routing. The core is resized from
  the measured growth to 2,800.80 x 1,753.92 um (die 4.989 mm2, goal at
  most 5.1 mm2).
- Run `edge-base`. Placement met timing (+0.004 ns, then 0.000 ns). The
  first global route overflowed by 4,405 around the east forward-metric
  channel, where the SRAMs' one-pin ties had been moved across the macros.
  With the ties placed at the pins, the tree stage did not converge
  (-3.545 ns, four clock pins over 150 ps at the typical corner, worst
  239 ps), because
  the channel bands were full. With a band of four rows (commit 89106ed)
  the tree stage ended at -0.128 ns, hold +0.050 ns and 98.3 ps at the
  worst clock pin, and the global route had no overflow (-0.889 ns and
  TNS -357.0 ns on its parasitics after repair). That layout has no
  detailed route or sign-off yet.
- The routed ECO stage (`make eco`) times the nets that it changes on
  their incremental global routes and every other net on its extraction.
  On the MAC change's layout it gave -0.230 ns (TNS -1.835 ns, 21
  endpoints), 3 SRAM input pins over their slew limit and 15 SRAM outputs
  over their capacitance limit, with one detailed route in 2,321 s (run
  `eco-second`). It is not yet part of `make signoff`.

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
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | routed WNS -0.695 ns, TNS -206.3 ns, 1,004 endpoints | `sram-lead-base`, 5508d65 |
| Same, MAC change | 8.333 ns, WNS >= 0 | routed WNS -0.590 ns, TNS -12.39 ns, 70 endpoints (timing checks only) | `mac-sum-base`, 095750f |
| Hold, all corners | >= 0 | routed +0.010 ns, met at every corner | `sram-lead-base`, 5508d65 |
| Placed WNS, slow corner, func | >= -0.42 ns | 0.000 ns, TNS 0 (SRAM lead modelled, eight threads) | `edge-base` fourth try, 89106ed |
| Clock-pin slew, typical corner | <= 150 ps | routed 167.5 ps; 100.5 ps after the tree of the new flow (placement parasitics, not routed) | `sram-lead-base`, 5508d65; `edge-base` first try, e170582 |
| Ring clock | 40 ns, 16 ns port budgets | routed setup slack +19.60 ns from `ring_in_valid`, the least among the ring port paths | `sram-lead-base`, 5508d65 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, 2027f0b |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | bench, 2027f0b |
| Utilization, base | 50% routed, within one point | 51.9% routed on the earlier core (4.815 mm2); 49.9% after the tree on the present core (4.912 mm2), not routed | `sram-lead-base`, 5508d65; `edge-base` first try, e170582 |
| Die area, base | at most 5,100,000 um2 (goal) | 4,988,693 um2 (2,820.00 x 1,769.04 um), not routed | `edge-base`, 89106ed |
| Utilization, shrink | 56% routed | 55.9% after the tree, not routed | `shrink-eco`, ce4eff6 base |
| Static IR drop | <= 3% per rail | 0.11% (1.29 mV) on the worse rail at 39.1 mW | `sram-lead-base`, 5508d65 |
| Cells | about 33,000 (estimate) | 76,943 in the scan netlist | `edge-base`, 2027f0b RTL |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | `signoff run`, 2027f0b |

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

On a clean clone of commit e170582 with an empty home folder, `.ci/run`
passed and `make test` took 1,300 s on eight threads, and on one of commit
f46439a 1,430 s, beside a routing run on eight more. A whole `make
signoff` of the present flow has not yet run to its end. Its stages took
about 10 minutes for global placement, 7 for placement, 3 for scan and 13
to 21 for the tree in run `edge-base`; routing took 7,416 s and the
sign-off command about 100 minutes, most of it DRC, in run
`sram-lead-base`, so a clean run of the base alone takes about five hours.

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
