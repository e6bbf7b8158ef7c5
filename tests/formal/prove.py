#!/usr/bin/env python3
# ============================================================================
# prove.py : formal equivalence of the surviving mutants
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "formal"
WORK = ROOT / "build" / "formal"

CLOCK_GATE = "tests/formal/models/sg13g2_slgcp_1.sv"
SRAM_MODELS = ["tests/formal/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
               "tests/formal/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]
UNIT_MODELS = ["tests/formal/models/sf_mul.sv",
               "tests/formal/models/sf_add.sv",
               "tests/formal/models/mac_lane.sv",
               "tests/formal/models/trellis_acs.sv"]

# Inputs that a unit or SRAM takes only in a cycle with its enable: the
# units' operand registers sit behind a clock gate on issue, and an SRAM
# reads its pins only with A_MEN
ENABLES = {
    "sf_mul": ("issue", ["a_mant", "a_exp", "b_mant", "b_exp", "exp_offset", "force_zero"]),
    "sf_add": ("issue", ["subtract", "a_mant", "a_exp", "b_mant", "b_exp"]),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("A_MEN", ["A_WEN", "A_REN", "A_ADDR", "A_DIN"]),
    "RM_IHPSG13_1P_256x16_c2_bm_bist": ("A_MEN", ["A_WEN", "A_REN", "A_ADDR", "A_DIN"]),
}


# ---------------------------------------------------------------- proofs --
# Each proof names the module under its miter, the RTL and the stand-ins
# that it reads, the k-induction depth in formal steps (two per clock
# cycle), its engine and time limit in seconds, the edits that make the
# second copy from the RTL (every edit must match exactly once), and the
# registers that may differ between the two copies. Every other register is
# asserted equal. The second copy is the mutant, or for a unit that reads
# the training code an unchanged copy fed with another code. The fault edits
# make a mutant that is not equivalent, whose proof must fail.
#
# Every proof runs on z3. The installed Yices can pass a false property on
# wide sums, and the array's proof holds 36- and 40-bit sums and the
# solver's a 43-bit trace sum. Each limit is at least three times the z3
# run on an idle machine, and a proof that reaches it fails.
PROOFS = {
    "soft_out": {
        "top": "soft_out",
        "rtl": ["rtl/waialeale_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x16.sv",
                "rtl/soft_out.sv"],
        "models": [CLOCK_GATE, SRAM_MODELS[1]],
        "depth": 20,
        "engine": "smtbmc z3",
        "timeout": 300,
        "mutant": {
            "rtl/soft_out.sv": [
                ("module soft_out", "module soft_out_mutant"),
                ("4'(assembly_count) + 4'(pack_rd_q1) +", "4'(assembly_count) + 4'(1'b1) +"),
            ],
        },
        "fault": {
            "rtl/soft_out.sv": [
                ("module soft_out", "module soft_out_mutant"),
                ("(occupancy <= 4'd7)", "(occupancy <= 4'd8)"),
            ],
        },
        "free": [],
    },

    # Only stream A's flag loses its reset, as in the sign-off's mutant.
    # The solver's own assertion on convert_done is left to simulation.
    "chol_solver": {
        "top": "chol_solver",
        "rtl": ["rtl/waialeale_pkg.sv", "rtl/clock_gate.sv", "rtl/chol_stream.sv",
                "rtl/chol_solver.sv"],
        "models": [CLOCK_GATE] + UNIT_MODELS[:2],
        "depth": 8,
        "engine": "smtbmc z3",
        "timeout": 1800,
        "unchecked": ["chol_solver"],
        "mutant": {
            "rtl/chol_stream.sv": [
                ("module chol_stream", "module chol_stream_mutant"),
                ("      backward   <= 1'b0;\n      active     <= 1'b0;\n"
                 "      priming    <= 1'b0;\n      slot       <= 5'd0;\n"
                 "    end else if (restart) begin",
                 "      backward   <= 1'b0;\n      if (SECOND) begin\n        active <= 1'b0;\n      end\n"
                 "      priming    <= 1'b0;\n      slot       <= 5'd0;\n"
                 "    end else if (restart) begin"),
            ],
            "rtl/chol_solver.sv": [
                ("module chol_solver", "module chol_solver_mutant"),
                ("chol_stream #(", "chol_stream_mutant #("),
            ],
        },
        "free": ["g_stream[0].u_stream.active", "g_stream[0].u_stream.cur_a",
                 "g_stream[0].u_stream.cur_b", "g_stream[0].u_stream.cur_a_step",
                 "mul_a_addr", "mul_b_addr", "tap_value"],
    },

    # The training code goes only to the MAC array and the trellis. The
    # sequencer's proof shows that the mutant's code differs only outside
    # every MAC start and trellis job, and the next two show that neither
    # unit reads its code there.
    "pass_seq": {
        "top": "pass_seq",
        "rtl": ["rtl/waialeale_pkg.sv", "rtl/sync_2ff.sv", "rtl/clock_gate.sv", "rtl/pass_seq.sv"],
        "models": [CLOCK_GATE],
        "depth": 8,
        "engine": "smtbmc z3",
        "timeout": 120,
        "mutant": {
            "rtl/pass_seq.sv": [
                ("module pass_seq", "module pass_seq_mutant"),
                ("        ST_SELECT: begin\n          if (remaining != 6'd0) begin\n",
                 "        ST_SELECT: begin\n          proc_tsc <= shadow_tsc[3 * first_carrier +: 3];\n"
                 "          if (remaining != 6'd0) begin\n"),
                ("            proc_tsc                 <= shadow_tsc[3 * first_carrier +: 3];\n", ""),
            ],
        },
        "free": ["proc_tsc"],
    },

    # The array's own assertions on the word window and the coefficient
    # index are left to simulation.
    "mac_array": {
        "top": "mac_array",
        "parameters": "-G LANES=7",
        "rtl": ["rtl/waialeale_pkg.sv", "rtl/clock_gate.sv", "rtl/prefix_adder.sv",
                "rtl/mac_array.sv"],
        "models": [CLOCK_GATE, UNIT_MODELS[2]],
        "depth": 8,
        "engine": "smtbmc z3",
        "timeout": 600,
        "unchecked": ["mac_array"],
        "mutant": {"rtl/mac_array.sv": [("module mac_array", "module mac_array_copy")]},
        "free": [],
    },

    "trellis": {
        "top": "trellis",
        "rtl": ["rtl/waialeale_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x64.sv",
                "rtl/trellis_llr.sv", "rtl/trellis.sv"],
        "models": [CLOCK_GATE, SRAM_MODELS[0], UNIT_MODELS[3]],
        "depth": 2,
        "engine": "smtbmc z3",
        "timeout": 1800,
        "mutant": {"rtl/trellis.sv": [("module trellis\n", "module trellis_copy\n")]},
        "free": [],
    },
}


# --------------------------------------------------------------- mutants --
def edit(text, edits, path):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"ERROR {path}: edit found {count} times: {old!r}")
        text = text.replace(old, new)
    return text


def write_mutant(name, kind):
    folder = WORK / kind
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path, edits in PROOFS[name][kind].items():
        target = folder / f"{pathlib.Path(path).stem}_mutant.sv"
        target.write_text(edit((ROOT / path).read_text(), edits, path))
        written.append(target)
    return written


def unit_inputs(model):
    text = (ROOT / model).read_text()
    if "free_value" not in text:
        return []
    return re.findall(r"^\s*input\s+logic\s+(?:signed\s+)?(?:\[[^\]]*\]\s+)?(\w+)", text, re.M)


# ---------------------------------------------------- registers and units --
# Registers and latches of the original module, flattened as read_slang
# names them, and the stand-ins (SRAMs and arithmetic units) found by their
# free_value net
def design_state(name):
    proof = PROOFS[name]
    netlist = WORK / "src" / f"{name}.json"
    files = " ".join(proof["rtl"] + proof["models"])
    script = (f"read_slang --top {proof['top']} {proof.get('parameters', '')} {files}; "
              f"proc; flatten; memory_collect; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True)
    module = json.loads(netlist.read_text())["modules"][proof["top"]]

    state_bits = set()
    for cell in module["cells"].values():
        if re.search(r"ff|latch", cell["type"]):
            state_bits.update(cell["connections"]["Q"])

    # A stand-in is told by its port names, which differ between the models
    # except in width
    nets = set(module["netnames"])
    registers = []
    units = []
    for net in nets:
        if net.endswith(".free_value"):
            path = net[:-len(".free_value")]
            models = [(pathlib.Path(model).stem, unit_inputs(model)) for model in proof["models"]]
            models = [(model, inputs) for model, inputs in models
                      if inputs and all(f"{path}.{pin}" in nets for pin in inputs)]
            if not models:
                sys.exit(f"ERROR {name}: no model has the ports of {path}")
            units.append((path,) + max(models, key=lambda model: len(model[1])))
    for net, wire in module["netnames"].items():
        if wire.get("hide_name") or not wire["bits"]:
            continue
        if all(bit in state_bits for bit in wire["bits"]):
            registers.append(net)

    # Register arrays stay memories, and are compared word by word
    for cell in module["cells"].values():
        parameters = cell["parameters"]
        if cell["type"] == "$mem_v2" and int(parameters["WR_PORTS"], 2) > 0:
            memory = parameters["MEMID"].lstrip("\\")
            offset = int(parameters["OFFSET"], 2)
            registers += [f"{memory}[{index}]" for index in range(offset, offset + int(parameters["SIZE"], 2))]
    return sorted(registers), sorted(units)


def write_state(name):
    (WORK / "src").mkdir(parents=True, exist_ok=True)
    free = PROOFS[name]["free"]
    registers, units = design_state(name)
    for register in free:
        if register not in registers:
            sys.exit(f"ERROR {name}: no register {register}")
    kept = [register for register in registers if register not in free]

    lines = [f"// Generated by tests/formal/prove.py from the registers of {PROOFS[name]['top']}",
             "",
             "// Same start state in both copies, then equal state at every step",
             "always_comb begin",
             "  if (!reset_seen) begin"]
    lines += [f"    assume (gold.{register} == gate.{register});" for register in registers]
    lines += ["  end else begin"]
    lines += [f"    assert (gold.{register} == gate.{register});" for register in kept]
    lines += ["  end", "end", ""]

    lines += ["// One SRAM or unit behind both copies of each stand-in: equal results",
              "// while the inputs that it takes are equal",
              "always_comb begin"]
    for path, model, inputs in units:
        enable, gated = ENABLES.get(model, (None, []))
        lines += [f"  assume (gold.{path}.free_value == gate.{path}.free_value);"]
        lines += [f"  assert (gold.{path}.{pin} == gate.{path}.{pin});"
                  for pin in inputs if pin not in gated]
        if gated:
            lines += [f"  if (gold.{path}.{enable}) begin"]
            lines += [f"    assert (gold.{path}.{pin} == gate.{path}.{pin});" for pin in gated]
            lines += ["  end"]
    lines += ["end", ""]
    (WORK / "src" / f"{name}_state.svh").write_text("\n".join(lines))
    return len(registers), len(kept), len(units)


# ------------------------------------------------------------------ SBY --
def write_sby(name, mutants):
    proof = PROOFS[name]
    sources = ["tests/formal/models/formal_clock_ports.sv"] + proof["rtl"] + proof["models"]
    reads = [pathlib.Path(path).name for path in sources]
    reads += [path.name for path in mutants] + [f"{name}_miter.sv"]
    unchecked = " ".join(f"a:src={module}.sv:* a:src={module}_mutant.sv:*"
                         for module in proof.get("unchecked", []))
    tasks = ["mutant"] + (["fault"] if "fault" in proof else [])

    lines = ["[tasks]"] + tasks + [""]
    lines += ["[options]", "mode prove", f"depth {proof['depth']}", "multiclock on",
              f"timeout {proof['timeout']}", ""]
    lines += ["[engines]", proof["engine"], ""]
    lines += ["[script]",
              f"read_slang --blackboxed-module formal_clock --top {name}_miter " + " ".join(reads)]
    if unchecked:
        lines += [f"chformal -remove {unchecked}"]
    lines += ["proc",
              "memory_collect",
              "memory_map",
              "setundef -anyseq w:*.free_value %ci1",
              "read_verilog -formal -overwrite formal_clock.v",
              f"prep -top {name}_miter", ""]
    lines += ["[files]"]
    lines += [str(ROOT / path) for path in sources + ["tests/formal/models/formal_clock.v"]]
    lines += [str(HERE / f"{name}_miter.sv"), str(WORK / "src" / f"{name}_state.svh")]
    for task in tasks:
        lines += [f"{task}: {WORK / task / path.name}" for path in mutants]
    (WORK / f"{name}.sby").write_text("\n".join(lines) + "\n")


def run(name, kind):
    task_dir = WORK / f"{name}_{kind}"
    log = WORK / f"{name}_{kind}.log"
    start = time.time()

    # SBY stops the engines at its own limit and reports TIMEOUT. The outer
    # limit only catches an SBY that hangs. It gets SIGTERM first, because
    # each engine runs in a process group of its own that only SBY ends.
    process = subprocess.Popen(["sby", "-f", "-d", str(task_dir), str(WORK / f"{name}.sby"), kind],
                               cwd=WORK, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    stopped = False
    try:
        output, _ = process.communicate(timeout=PROOFS[name]["timeout"] + 120)
    except subprocess.TimeoutExpired:
        stopped = True
        process.terminate()
        try:
            output, _ = process.communicate(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
        output += "\nprove.py: SBY stopped after its time limit\n"
    seconds = time.time() - start
    log.write_text(output)

    status_file = task_dir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if stopped:
        status = "TIMEOUT"
    return status, seconds, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true",
                        help="run the non-equivalent mutations, each of which must fail")
    parser.add_argument("names", nargs="*", default=list(PROOFS))
    args = parser.parse_args()

    kind = "fault" if args.fault else "mutant"
    expected = "FAIL" if args.fault else "PASS"
    names = [name for name in args.names if kind in PROOFS[name]]
    misses = []
    undecided = []
    for name in names:
        proof = PROOFS[name]
        registers_all, registers_kept, units = write_state(name)
        mutants = write_mutant(name, "mutant")
        if "fault" in proof:
            write_mutant(name, "fault")
        write_sby(name, mutants)
        status, seconds, output = run(name, kind)

        # Only a base case that fails gives a counterexample. A failed
        # induction step alone ends as UNKNOWN, which proves nothing.
        if status == "PASS":
            result = "proven"
        elif status == "FAIL":
            steps = re.findall(r"summary: +failed assertion .* step (\d+)", output)
            result = f"counterexample, step {min(map(int, steps))}" if steps else "counterexample"
        else:
            result = f"UNPROVEN ({status})"
            undecided.append(f"{name} ({status.lower()} after {seconds:.0f} s, limit {proof['timeout']} s)")
        verdict = "ok" if status == expected else "MISS"
        if status != expected:
            misses.append(name)
        print(f"{verdict:4}  {name:12} {kind:6} {proof['engine']:11} {result:23} "
              f"depth {proof['depth']:>2} steps  {seconds:7.1f} s  "
              f"{registers_kept} of {registers_all} registers and {units} stand-ins asserted equal",
              flush=True)

    for entry in undecided:
        print(f"UNPROVEN {entry}")
    if misses:
        print(f"{len(misses)} proof(s) did not end as {expected}: {' '.join(misses)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
