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

The picture shows the routed base revision of release 1.0 (signal wires on
Metal2 to Metal5, SRAMs in light green), drawn from run `closure-base`,
whose layout run `release-1.0` repeats bit for bit. `runs/shrink_route.png`
shows the shrink revision of run `release-1.0`.

## Release 1.0

Release 1.0 is the design and flow of commit b05c353, signed off in run
`release-1.0` (run record "Release 1.0") with SIGNOFF PASS under the
release bars for `waialeale-base` and `waialeale-shrink`, every check of
the command run, DRC and LVS included. From a clean checkout, `make
signoff` built both revisions in 9,396 s (2 h 37 min) on this machine's 15
cores, with the project's own checks passing for each (routed floorplan,
scan shift of all eight chains, reset simulation, and their fault cases).
Its sign-off step, given `--release --record`, stopped with SIGNOFF ERROR,
because the command writes the record only in a run of its own. With the
build kept, a `--record` run wrote the shrink's figures (404 s), and the
two release sign-offs ran side by side (1,662 s and 1,566 s, checks
included). With the records committed, `make signoff SIGNOFF_FLAGS=--release`
as one command, at commit 1e3da4e on the same build, passed both again in
1,811 s. The base's layout is bit-identical to that of run `closure-base`.

Closed in this release:

- Both revisions meet every limit and goal of the sign-off, with no row
  in `signoff/pending` at commit b05c353 (its rows now are those of the
  spare-cell build, below). The cell estimate of the plan is exceeded (table
  below).
- The shrink is an ECO on the base's scan database, with its netlist and
  signal pins frozen, and its views and the base's are committed under
  `views/` and held equal to the built ones.
- The two mutants and the control mutant that survived the bench have
  proofs of equivalence in `make prove-mutants`, one of them under an
  assumption and one joined from three proofs by hand (section Status).

Still open, and listed in section Status: the cell count, 2.3 times the
planned estimate; thin timing margins (setup +0.023 ns and +0.005 ns, hold
+0.019 ns and +0.029 ns); the port registers' 0.447 ns against 0.5 ns in the
base; the clock-delay cells that the routed ECO adds (13 in the base, 166
in the shrink) in place of a tree that balances the gated branches; and
the verification weaknesses.

## Spare cells, release 1.1 in progress

Release 1.1 is to add spare cells to both revisions for metal-only
changes. The flow at the head of main places 96 groups of 25 small cells
and 8 ties on a grid of 12 by 8 over the core, after global placement, in
a stage of its own (specification, section 11.7; integration notes,
section 12). The floorplan check counts them, checks their tied flops and
holds every free site within 240 um of a group, and its fault case drops
one group. CI builds the stage and runs both.

Release 1.1 is not built, and release 1.0 at commit b05c353 stays the
signed-off design, with its views in `views/`. Run `spares-middle-build`
built both revisions with spares at the head of main (commit 497e6f7 for
the routed ECO, run record "Spare cells: first builds and trials") and
judged them with the sign-off command:

| Revision | Setup, slow corner | Hold | Failed checks | Run |
|---|---|---|---|---|
| Base | +0.031 ns | +0.033 ns | `rebuilt`, `record` (views and record are release 1.0's) | `spares-middle-build`, 497e6f7 |
| Shrink | -0.513 ns, 32 endpoints (`u_chol.f_shift[1]` to `u_chol.h_int[316]`) | +0.040 ns | `slack`, `rebuilt`, `record` (the record also holds release 1.0's setup) | `spares-middle-build`, 497e6f7 |

- Base: slack, electrical (slew and capacitance) and clocks (port
  registers and clock-pin slew) now pass, so their pending rows are
  gone. The spare groups stand in the channels' blocked middles, off the
  SRAM pin bands, and in trial `spares-middle` every tie of the SRAMs'
  tied pins stood where it did in release 1.0 after placement (not
  counted again on this run's placement). `rebuilt` and `record` stay open
  on purpose: the views and the record are to be replaced together for
  both revisions when both sign off.
- Shrink: routed with no congestion (the east channel mouth's overflow of
  runs `spares-head` and `spares-route` is gone) and passing every check
  but `slack`, `rebuilt` and `record`. Its tree stage had strung rebuffer chains
  (-2.436 ns); commit 0dc27d5 removes them (-1.082 ns), but the shrink
  still lands 0.5 ns short after the two ECO rounds, against +0.005 ns in
  release 1.0.
- DRC (3,662 s and 3,534 s) and LVS passed in both revisions, as did IR
  drop, power (39.6 mW and 40.4 mW), routing and the function checks.
  The verdicts were `SIGNOFF FAIL` for both, the base's only on its
  emptied pending rows and the two held open. Setup and hold above are
  the sign-off command's figures.

Next: close the shrink's setup (its placement and tree stages end
0.3 to 0.9 ns behind release 1.0's shrink), then replace the views and
the record of both revisions and release.

## Targets

The table compares the specification's targets with the figures of the
release run. Each figure names the run and the commit that made it. The
base layout of run `release-1.0` is that of run `closure-base`: its scan,
tree, routing and ECO databases and its final DEF have the same checksums.

| Target | Required | Base | Shrink | Run, commit |
|---|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | +0.023 ns | +0.005 ns | `release-1.0`, b05c353 |
| Hold, all corners, both modes | >= 0 | +0.019 ns | +0.029 ns | `release-1.0`, b05c353 |
| Clock-pin slew, typical corner | <= 150 ps | 80.6 ps | 82.4 ps | `release-1.0`, b05c353 |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.447 ns (slow corner) | 0.231 ns (slow corner) | `release-1.0`, b05c353 |
| Ring clock | 40 ns, 16 ns port budgets | met | met | `release-1.0`, b05c353 |
| Utilization, routed | 50% and 56%, within one point | 49.6% | 55.4% | `release-1.0`, b05c353 |
| Die area (goal) | at most 5,100,000 and 4,466,373 um2 | 4,988,693 um2 | 4,466,372 um2 | `release-1.0`, b05c353 |
| Static IR drop | <= 3% per rail | 0.134% (1.61 mV) on VSS | 0.146% (1.76 mV) on VSS | `release-1.0`, b05c353 |
| Power, sustained workload | | 39.6 mW | 39.9 mW | `release-1.0`, b05c353 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | same RTL | `release-1.0` bench, b05c353 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 318 in the bench's figure; 175 least over the runs, at a strobe 443 cycles late | same RTL | `release-1.0` bench; least over the runs at 2027f0b |
| Placed WNS, slow corner, func | >= -0.42 ns | 0.000 ns, TNS 0 | 0.000 ns, TNS 0 | `release-1.0`, b05c353 |
| Cells | about 33,000 (estimate) | 77,618 at the floorplan (ties before sharing), 9,561 flops | same netlist | `closure-base`, 1de52b0 RTL |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | same RTL | `release-1.0` bench, b05c353 |

## Status

Both revisions are built by the same stage scripts, which find their
objects by query. The base closed in run `closure-base` (run record
"Routed ECO in two rounds, with clock delay for the last misses"), and the
release run repeats its layout exactly. The routed ECO runs twice. Its
first round repairs on the extraction, buffers each driver still over the
slew limit, delays the clock of a register whose setup its repair leaves
missed where that register's own paths and hold leave room, and delays the
clock gate of the sample input registers, which the tree had clocked ahead
of the port registers' mean. Its second round only delays clocks, judged
on its own extraction. The base takes 13 clock-delay cells in all and four
slew buffers.

The shrink is an ECO on the base's scan database (section 11.6 of the
specification): the outline cut to 2,820.00 x 1,583.82 um, the netlist and
signal pins kept, and macros, placement, the tree and routing done again.
Its solver register file (`u_chol.g_file[*].stored_mant`, written from
`u_chol.wide_value`) is the tightest logic in the smaller outline, and the
ECO delays the clocks of 165 registers, most of them in that file, with 166
cells (101 in the first round, 65 in the second). In run `closure-shrink`
the second round passed over 26 of them, whose scan inputs keep only 0.14
to 0.17 ns of hold from the previous flop of their chain, and setup missed
by 0.039 ns.
The second round now gives such a register one `sg13g2_buf_1` on its clock
pin (about 0.085 ns at the slow corner and 0.04 ns at the fast one) where
it misses by under 0.05 ns; run record "Release 1.0" shows the trial on
that run's first-round database and the release figures.

The RTL of commit 1de52b0 (the MAC array's carry-save sum across the lanes
and the registered coefficient index) is the one released. The bench is
bit-exact at 10,382 cycles, and 28 of 30 and 20 of 20 mutants are caught.

Open weaknesses:

- The spare cells of release 1.1 are not signed off: the shrink with
  spares misses setup by 0.513 ns, and both revisions' views and record
  are still release 1.0's (section "Spare cells, release 1.1 in
  progress"). `make signoff` at the head of main has not passed.
- The cell count is 2.3 times the planned estimate (Waialeale-IRC
  Specification, section 6.2).
- Margins are thin: setup +0.023 ns and hold +0.019 ns in the base, setup
  +0.005 ns in the shrink, and 0.447 ns of the 0.5 ns allowed between a
  port register's clock and its clock's mean in the base. The clock-delay
  cells stand in for a tree that balances the gated branches: the MAC
  operand gate's branch arrives 0.47 ns after the ungated product
  registers, and the forward metrics in the east column's lowest pocket
  are held.
- Two mutants and one control mutant survived the bench on the RTL of
  commit e464e39, and `make prove-mutants` proves each of them equivalent
  to the RTL by k-induction (Waialeale-IRC Specification, section 14). The
  packer's occupancy mutant is equivalent at the ports of `soft_out` only
  under the sequencer's hold before the trellis of pass 1, which the proof
  takes as an assumption. With free inputs it is not: an LLR written into
  SRAM 1 while a beat waits on a stalled east port lets the mutated
  condition be reached. The solver stream's unreset flag is equivalent at
  the ports of `chol_solver` with free inputs, although the restart does
  not clear all that it changes: the stream's operand addresses stay
  stepped until its next task. The training-code mutant is proven by three
  proofs, of the sequencer, the MAC array and the trellis, joined by hand,
  and no proof of the whole block was run. Since the trellis's register
  stage (commit bec8b54) the draw no longer picks it, and its proofs, run
  on the current RTL, stand for the mutant as it was drawn before.
- The four-state reset simulation runs on the synthesized netlist, not on
  the routed one. The scan simulation shifts through every chain of the
  routed netlist, but no capture cycle is simulated and no test patterns
  have been generated.
- The MAC array's word-window assertion is checked by the testbench only:
  it is not inductive at the mutant proof's depth (Waialeale-IRC
  Specification, section 14).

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
| `views/` | LEF abstract, timing models and pin table of each revision, generated by `make views` (the spare table joins them with the first layout that has spares) |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
the block, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys with z3 for the mutant proofs,
Python 3 with NumPy, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian
packages it needs.

## Test

The test command runs the model's self-test, the sign-off's lock, design,
bench, coverage and mutants checks, the flow through global placement and
the spare stage with the floorplan check and its two fault cases, the early
sign-off of the placed database, and the
four-state reset simulation of the synthesized netlist with its fault case:

```
make test
```

`make test` runs its three parts side by side: the function checks on six
jobs, the flow on eight threads and the reset simulations after synthesis.
On a clean clone of commit fccd1e9 with an empty home folder, `.ci/run`
passed and `make test` took 811 s beside two eight-thread flow trials
(578 s for commit 1e3da4e on an otherwise idle machine).

One `make signoff` from a clean checkout of commit b05c353 (run
`release-1.0`) took 9,396 s up to its sign-off step: the base to its scan
database first, about 14 minutes, then both revisions side by side on
eight threads each, with routing taking 4,392 s for the base and 5,178 s
for the shrink. The sign-off commands, run again once the shrink's figures
were recorded, took 21 and 20 minutes on eight jobs each, side by side
(DRC about 20 minutes of it), after about six minutes of the project's
own checks. Run record "Release 1.0" gives every stage.

`make place` builds the placed database alone (`VARIANT=shrink` for the
shrink revision, which starts from the base's scan database), and
`make picture` redraws the picture above.

`make prove-mutants` runs the mutant proofs, which take about 20
minutes on three threads and stay outside `make test` for that reason.
`make prove-mutants-fault` runs the packer's proof on a mutation that is not
equivalent, which must end in a counterexample.

`make signoff` builds the routed, ECO-repaired and filled GDS of the base
revision from a clean checkout and judges it, and does the same for the
shrink revision, an ECO on the base's scan database (section 11.6 of the
specification), which starts once the base's scan stage is done and then
runs beside the base. For each revision it runs the floorplan check on the
routed layout (utilization, macros, halos, pin sides, none in the shrink
strip, routing layers, scan chains, and for the shrink every signal pin
against the base's, with its moved-pin fault case), the scan shift
simulation of the routed netlist through all eight chains and its
broken-chain fault case, the hand-off views, and then every check of the
`signoff` command in both modes, with `signoff/waialeale.toml` for the
base and `signoff/waialeale_shrink.toml` for the shrink. The reset
simulation of the shared synthesized netlist and its fault case run with
the base. `SIGNOFF_FLAGS` passes options to the command. A release
compares its figures with `runs/signoff.csv`, which the command writes only
in a run of its own, so a release first runs `signoff run CONFIG --record`
for a revision whose figures moved, and then
`make signoff SIGNOFF_FLAGS=--release`.

`make views` builds the hand-off views of a routed revision under
`build/REVISION/views` (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC, pin table and spare table), and `make update-views` copies the LEF,
the Liberty files and the two tables into `views/`, where the sign-off command holds
them equal to the built ones.

`make integration-figures` prints the figures that the integration notes
quote, as reStructuredText, from a routed revision's views, clock reports
and scan chains, and from its sign-off output where that exists. It builds
nothing and fails on any file or line that it cannot read.
