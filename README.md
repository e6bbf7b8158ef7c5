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

The picture shows the routed base revision of run `release-1.3` (signal
wires on Metal2 to Metal5, SRAMs in light green). `runs/shrink_route.png`
shows the shrink revision of the same run.

## Release 1.3

Release 1.3 lays out and signs off both revisions of release 1.2's RTL
(commit 14c0538), in which four defects against the Waialeale-IRC
Interface were mended (section Release 1.2). In run `release-1.3` (run record
"Release 1.3") both revisions passed every check of the sign-off command
under the release bars, DRC and LVS included, with `make signoff
SIGNOFF_FLAGS=--release` as one command at commit 3a6cd65:

```
SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults
SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults
```

That command found every stage of the build current, ran the project's
own checks of both revisions (routed floorplan, scan shift of all eight
chains, the shrink's pin fault cases, reset simulation, and their fault
cases) and the two sign-offs side by side in 2,442 s. The build was that
of run `release-1.2` up to routing. Its three routed ECO rounds, fill and
GDS were run again with the flow of commit 0bd7678, which mended the
shrink's two misses of release 1.2:

- The ECO reads its constraints after the extraction, frees `test_mode`
  and makes paths from it false, so that it repairs the reset
  synchronizers' bypass, which the sign-off times in shift mode. The
  shrink's worst shift-mode setup slack went from -0.427 ns, on the
  `rst_n` path to a sample clock gate, to +0.217 ns.
- From the second round on, a gate with over 1 ns of slew on a path within
  0.1 ns of a miss gets a buffer, and the third round's resize aims
  0.1 ns past each requirement. The shrink's functional setup went from
  -0.053 ns to +0.028 ns.

A clean checkout of commit 36f0095 then ran the same command from an
empty build folder. Every database of both revisions and both final DEFs
came out with the same checksums as run `release-1.3`'s, and the final
GDS files differ only in their creation dates. The shrink's final DEF was
written after 14,362 s (3 h 59 min).
In that build the base's release sign-off passed again. The build was
stopped while the shrink's sign-off ran, so the shrink's verdict comes
from run `release-1.3` alone.

## Release 1.2

Release 1.2 mended four defects of the RTL against the Waialeale-IRC
Interface (run record "Release 1.2"):

- A repeated `smp_start` over a complete burst now clears the carrier's
  present flag, so the strobe no longer processes the new samples over the
  old ones.
- A ring request whose H beat was served before the ring side saw a core
  reset, and whose D0 beat came after, is now launched once the core runs
  again instead of being dropped.
- Each west beat now meets P, the lock and the strobe as they stand in the
  cycle of its transfer (the strobe passes two registers), so a sample 151
  in the strobe's cycle is included, a beat in the cycle of an accepted
  strobe is written, and a start in the cycle of the toggle takes the old
  P.
- A strobe whose pin comes in the cycle of the last `llr_last` transfer is
  accepted.

Processing starts one cycle later after the strobe pin (`burst_cycles`
10,383). The top-level bench has a test for each mend, and its reset sweep
demands the documented outcome for a ring frame held over a core reset.
In run `release-1.2` the base was signed off under the release bars at
commit 3039737, and the shrink missed setup by 0.053 ns in the functional
mode and by 0.427 ns in shift mode, so release 1.2 was not released.
Release 1.3 replaces its layouts.

## Release 1.1

Release 1.1 adds spare cells to both revisions for metal-only changes: 96
groups of 25 small cells (flops with reset, NAND2, NOR2, inverters, XNOR2,
MUX2, AOI21, OAI21 and buffers) and 8 ties each, on a grid of 12 by 8 over
the core, placed after global placement in a stage of their own
(specification, section 11.7; integration notes, section 12). The RTL,
the constraints and the function are release 1.0's.

In run `release-1.1` (run record "Release 1.1") both revisions passed
every check of the sign-off command under the release bars, DRC and LVS
included, at commit cf4b9ff:

```
SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults
SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults
```

From a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release`
as one command built both revisions from an empty build folder and gave
these verdicts in 8,951 s (2 h 29 min) on this machine's 15 cores, against
11,976 s for release 1.0. Its final DEFs have the same checksums as those
of the build that the views and the record come from. That build reused
the stages of run `spares-middle-build` (each stage is stamped by its
inputs' content), ran the changed ECO rounds, fill and GDS, and then the
views, the two `--record` runs that wrote `runs/signoff.csv`, and the same
release sign-off (1,413 s).

The shrink had missed setup by 0.513 ns in run `spares-middle-build`,
because the routed ECO's clock-delay rule was bounded by the hold at a
register's scan input, whose shift path has over 7 ns of setup slack.
Commit 109394a leaves such inputs to the hold repair that follows, and
the shrink's first ECO round then delayed the clocks of 45 solver
registers.

What the spares cost, against run `release-1.0`:

| Figure | Base 1.0 | Base 1.1 | Shrink 1.0 | Shrink 1.1 |
|---|---|---|---|---|
| Standard cells, fill left out | 85,830 | 89,038 | 86,146 | 89,417 |
| Cell area | 1,405,440 um2 | 1,452,780 um2 (+3.4%) | 1,404,960 um2 | 1,453,990 um2 (+3.5%) |
| Routed utilization | 49.6% | 50.5% | 55.4% | 56.5% |
| Setup, slow corner | +0.023 ns | +0.031 ns | +0.005 ns | +0.026 ns |
| Hold, all corners | +0.019 ns | +0.033 ns | +0.029 ns | +0.039 ns |
| ECO clock-delay cells | 13 | 7 | 166 | 159 |
| Hold delay cells | 1,094 | 1,164 | 1,016 | 1,092 |
| Wire length | 5,308,682 um | 5,338,790 um | 5,716,198 um | 5,815,840 um |
| Power, sustained workload | 39.61 mW | 39.61 mW | 39.88 mW | 40.42 mW |

Cells are counted in the final DEFs by `scripts/cell_kinds.py`; the other
figures are the sign-off command's and the routed floorplan check's. The
die areas are unchanged.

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
  in `signoff/pending` at commit b05c353. The cell estimate of the plan is exceeded (table
  below).
- The shrink is an ECO on the base's scan database, with its netlist and
  signal pins frozen, and its views and the base's were committed under
  `views/` and held equal to the built ones (release 1.1's replace them).
- The two mutants and the control mutant that survived the bench have
  proofs of equivalence in `make prove-mutants`, one of them under an
  assumption and one joined from three proofs by hand (section Status).

Left open by release 1.0 (section Status has the current list): the cell count, 2.3 times the
planned estimate; thin timing margins (setup +0.023 ns and +0.005 ns, hold
+0.019 ns and +0.029 ns); the port registers' 0.447 ns against 0.5 ns in the
base; the clock-delay cells that the routed ECO adds (13 in the base, 166
in the shrink) in place of a tree that balances the gated branches; and
the verification weaknesses.

## Targets

The table compares the specification's targets with the figures of run
`release-1.3`, from the sign-off command's reports of its release run at
commit 3a6cd65 (layouts from the RTL of commit 14c0538 and the flow of
commit 0bd7678). Earlier releases' figures are in their run records.

| Target | Required | Base | Shrink | Run, commit |
|---|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | +0.048 ns | +0.028 ns | `release-1.3`, 3a6cd65 |
| Shift mode, slow corner | WNS >= 0 | +0.140 ns | +0.217 ns | `release-1.3`, 3a6cd65 |
| Hold, all corners, both modes | >= 0 | +0.015 ns | +0.038 ns | `release-1.3`, 3a6cd65 |
| Clock-pin slew, typical corner | <= 150 ps | 75.6 ps | 73.3 ps | `release-1.3`, 3a6cd65 |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.389 ns (slow corner) | 0.335 ns (slow corner) | `release-1.3`, 3a6cd65 |
| Ring clock | 40 ns, 16 ns port budgets | met | met | `release-1.3`, 3a6cd65 |
| Utilization, routed | 50% and 56%, within one point | 50.5% | 56.7% | `release-1.3`, 3a6cd65 |
| Die area (goal) | at most 5,100,000 and 4,466,373 um2 | 4,988,693 um2 | 4,466,372 um2 | `release-1.3`, 3a6cd65 |
| Static IR drop | <= 3% per rail | 0.13% | 0.14% | `release-1.3`, 3a6cd65 |
| Power, sustained workload | | 39.2 mW | 40.6 mW | `release-1.3`, 3a6cd65 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,383 | same RTL | `release-1.3` bench, 3a6cd65 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 317 in the bench's figure; 174 least over the runs | same RTL | `release-1.3` bench, 3a6cd65 |
| Cells | about 33,000 (estimate) | 77,661 at the floorplan (ties before sharing), 9,557 flops; 3,168 spare cells and ties added in placement | same netlist | `release-1.2`, 14c0538 RTL |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | same RTL | `release-1.3`, 3a6cd65 |

## Status

Both revisions are built by the same stage scripts, which find their
objects by query, and both carry the spare groups of release 1.1. The
routed ECO runs in three rounds on the routed layout's extraction, with
the functional constraints read after it and `test_mode` free, so that
the reset synchronizers' bypass is repaired too. Its first round repairs
slew, capacitance, setup and hold, buffers each driver still over the
slew limit, delays the clock of a register whose setup its repair leaves
missed where that register's own paths and its hold leave room (an input
with over 1 ns of setup slack, such as a scan input, is left to the hold
repair that follows), and delays the clock gate of the sample input
registers, which the tree clocks ahead of the port registers' mean. The
second round buffers weak drivers on paths near a miss and delays clocks,
judged on its own extraction, and the third buffers weak drivers again,
resizes gates on the paths still missed, with no buffer added or removed
by the resize, and delays clocks. No round delays a register on a port
path, or the end of a path from an input port. In run `release-1.3` the
final layouts have 39 (base) and 51 (shrink) clock-delay cells and 2 and
8 weak-driver buffers.

The shrink is an ECO on the base's scan database (section 11.6 of the
specification): the outline cut to 2,820.00 x 1,583.82 um, the netlist and
signal pins kept, and macros, placement, spares, the tree and routing done
again. The trellis is its tightest logic: in run `release-1.3` the first
two ECO rounds left its LLR unit 0.827 ns short on their extraction, and
the third round's buffer and 21 resized gates closed it.

The RTL of commit 14c0538 is the one built (release 1.1's, with the four
mends of release 1.2). The bench is bit-exact at 10,383 cycles, and 28 of
30 and 20 of 20 mutants are caught.

Open weaknesses:

- The cell count is 2.3 times the planned estimate (Waialeale-IRC
  Specification, section 6.2).
- Margins are thin: setup +0.048 ns and hold +0.015 ns in the base,
  setup +0.028 ns and hold +0.038 ns in the shrink (run `release-1.3`).
  The clock-delay cells stand in for a tree that balances the gated
  branches: the MAC operand gate's branch arrives 0.47 ns after the
  ungated product registers, and the solver's headroom registers were
  clocked 0.39 ns after the `h_int` registers that their paths end at
  (run `spares-middle-build`).
- Spare cells (integration notes, section 12): a used spare flop needs a
  clock leaf and a reset buffer with a load free, and the flow keeps none
  free for it. On the layouts of run `release-1.1`,
  `scripts/spare_clock_leaves.py` found the nearest leaf of the ungated
  tree with a load free at a median of 181 um (base) and 210 um (shrink)
  from a group, and about 1 mm from the worst group, in the west column's
  top row. On the layouts of run `release-1.3` the script stops, because
  their `ring_clk` register tree has no net named as a leaf, so these
  distances have not been measured there. The reach figure (221.1 um against the plan's
  240 um) is measured straight, across SRAMs, where a fix net must go
  round them.
- The routed ECO's first round times the nets that its setup repair
  changes without wire, and in run `release-1.3` their routed wires took
  back 0.25 ns in the base and 0.6 ns in the shrink, which the later
  rounds then recovered. The stage does not stop when its hold repair
  leaves a miss (design review, section 11). A weak-driver buffer is
  placed where the legalizer finds room, 212 um from its gate in the
  shrink, and no hold repair follows the weak-driver buffers or the third
  round's resize, although both can take hold from a register with a late
  clock (design review, section 13). The sign-off's hold check passed
  both revisions. Only the ECO times the reset bypass.
- No bench run stops `ring_clk` while a request is held over a core reset,
  or places a strobe in the cycle in which T is 34,615 (design review,
  sections 3 and 12).
- The flow repeats itself in places that every stage's rebuild would
  have to follow: two `proc summary` (routing and ECO stages), four sites
  that remove rebuffer chains and repair again with their own options, and
  the SRAM tie reconnect in both the global placement and the SRAM-edge
  scripts.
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
| `views/` | LEF abstract, timing models, pin table and spare table of each revision, generated by `make views` |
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
(578 s for commit 1e3da4e on an otherwise idle machine, and 902 s for
commit 36f0095 beside one three-thread job).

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
