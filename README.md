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

![Placed base revision](runs/base_place.png)

The picture shows the placed base revision (cell density, SRAMs in dark red),
from run `place-timing-base` at commit 09a4417.

## Status

The base revision is placed, not routed, and it is not signed off. The RTL,
its reference model, the testbench and the flow through global placement are
complete and run in CI. Placed setup timing meets its target of -0.42 ns
with a WNS of -0.021 ns (run record "Placement after the RTL timing work"). Scan stitching,
the clock trees, routing, GDS and the shrink revision are still to come, and
every check that needs them is listed in `signoff/pending`. The cell count is
2.3 times the planned estimate (Waialeale-IRC Specification, section 6.2). Two mutants
and one control mutant survive the bench. Each is shown to change no port
by reasoning or enumeration, and no formal proof was run for them: the
packer's occupancy never reaches the mutated condition (all 17 reachable
states enumerated), the solver stream's active flag is cleared on every
restart before it is read, and the training-code register that the
sequencer rewrites after its last carrier is read only while a job runs,
and every job is preceded by the selection that sets it again.

## Targets

The table compares the specification's targets with the latest measured
figures. Each figure names the run and the commit that made it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | placed WNS -0.021 ns, TNS -0.03 ns (-0.42 ns is the placement target) | `place-timing-base`, 604a1e9 |
| Hold, slow and fast corners | >= 0 | placed -0.68 ns before any hold repair | `place-timing-base`, a938121 |
| Ring clock | 40 ns, 16 ns port budgets | placed slack above +21 ns | `place-base`, 0407bb6 |
| Burst time (`burst_cycles`) | <= 10,400 planned, 11,000 locked | 10,382 | bench, a938121 |
| Deadline slack (`deadline_slack_cycles`) | >= 0 | 175 (least over the runs, at a strobe 443 cycles late) | bench, a938121 |
| Utilization, base | 50% routed | 47.5% placed | `place-timing-base`, 09a4417 |
| Utilization, shrink | 56% routed | not built | |
| Static IR drop | <= 3% per rail | not analysed | |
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
Verilator, Python 3 with NumPy, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
`.ci/run` checks for them and installs the Debian packages it needs.

## Test

The test command runs the model's self-test, the sign-off's lock, design,
bench and mutants checks, the flow through global placement with its
floorplan check, and the early sign-off of the placed database:

```
make test
```

`make place` builds the placed database alone (`VARIANT=shrink` for the
shrink revision), and `make picture` redraws the picture above.
