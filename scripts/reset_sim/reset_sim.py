#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of a gate netlist
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

# The shared module sits beside the scan shift simulation, and no bytecode
# of it is written into the checkout.
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan_shift"))
sys.dont_write_bytecode = True

from gate_netlist import (SimulationError, cell_ports, cell_primitives, instances, reconnect, require, run,
                          sram_models, write_cell_models)

# The handshakes and the framing that a neighbour acts on. llr_data is data
# and is read only with llr_valid, so it is reported and not judged.
CONTROL = ["smp_ready", "llr_valid", "llr_last", "llr_carrier", "ring_out_valid", "ring_out", "scan_out"]
DATA = ["llr_data"]

SAMPLE_LINE = re.compile(r"^SAMPLE (\S+) (reset|run) (.*)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at ")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


# ------------------------------------------------------------------ fault --


def free_reset(text, cells, models, port):
    """Netlist with the reset pin of the flop that drives a port tied
    inactive. Buffers and inverters between them are passed."""
    outputs = cell_ports(models)
    drivers = {}
    for cell in cells:
        for pin, net in cell.pins.items():
            if pin in outputs.get(cell.cell, ()):
                drivers[net] = cell
    net = port
    while net in drivers:
        cell = drivers[net]
        if "RESET_B" in cell.pins:
            print(f"fault    RESET_B of {cell.name} (drives {port}) tied to 1")
            return reconnect(text, cell, "RESET_B", "1'b1")
        if not cell.cell.startswith(PASS_THROUGH):
            break
        net = cell.pins["A"]
    raise SimulationError(f"no flop with a reset drives {port}")


# ------------------------------------------------------------------ judge --


def read_samples(output, cycles):
    samples = []
    ended = False
    for line in output.splitlines():
        match = SAMPLE_LINE.match(line)
        if match:
            values = dict(field.split("=", 1) for field in match.group(3).split())
            missing = [port for port in CONTROL + DATA if port not in values]
            if missing:
                raise SimulationError(f"the testbench reports no {', '.join(missing)}")
            samples.append((float(match.group(1)), match.group(2), values))
        elif line == "END":
            ended = True
        elif not FINISH_LINE.match(line):
            raise SimulationError(f"unexpected simulator output: {line}")
    if not ended or len(samples) != cycles + 1 or samples[0][1] != "reset":
        raise SimulationError(f"the simulation reported {len(samples)} of {cycles + 1} samples")
    return samples


def judge(samples):
    passed = True
    first, last = samples[0][0], samples[-1][0]
    for port in CONTROL:
        unknown = [(time_ns, values[port]) for time_ns, phase, values in samples
                   if re.search(r"[^01]", values[port])]
        if unknown:
            print(f"FAIL {port:<15} unknown in {len(unknown)} of {len(samples)} samples, "
                  f"first at {unknown[0][0]:.1f} ns ({unknown[0][1]})")
            passed = False
        else:
            print(f"PASS {port:<15} 0 or 1 in all {len(samples)} samples from {first:.1f} to {last:.1f} ns, "
                  f"last {samples[-1][2][port]}")
    for port in DATA:
        unknown = sum(bool(re.search(r"[^01]", values[port])) for time_ns, phase, values in samples)
        print(f"note {port:<15} not judged, {unknown} of {len(samples)} samples with unknown bits")
    return passed


# ------------------------------------------------------------------- main --


def simulate(options):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    timing = {}

    # Netlist and models
    start = time.time()
    netlist = require(options.netlist)
    text = netlist.read_text()
    cells = instances(text)
    if not cells:
        raise SimulationError(f"{netlist} holds no kit cells")
    models = write_cell_models(work / "sg13g2_cells.v")
    if options.free_reset:
        text = free_reset(text, cells, models, options.free_reset)
        netlist = work / "netlist_fault.v"
        netlist.write_text(text)
    timing["netlist"] = time.time() - start

    # Compile and run. FUNCTIONAL selects the SRAM models' plain behaviour,
    # without their timing checks.
    start = time.time()
    image = work / "reset.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", f"-Preset_tb.RUN_CYCLES={options.cycles}",
         "-o", image, HERE / "reset_tb.sv", netlist, models, cell_primitives(),
         *sram_models({cell.cell for cell in cells})],
        work / "compile.log", options.timeout, strict=True)
    timing["compile"] = time.time() - start

    start = time.time()
    output = run(["vvp", "-n", image], work / "simulation.log", options.timeout, strict=True)
    timing["simulation"] = time.time() - start

    passed = judge(read_samples(output, options.cycles))
    print("time     " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in timing.items()))
    return passed


def main():
    parser = argparse.ArgumentParser(description="check that no control output is unknown after reset")
    parser.add_argument("--netlist", required=True, help="gate netlist of kit cells and SRAMs")
    parser.add_argument("--work", required=True, help="folder for models and logs")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles sampled after the release")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--free-reset", metavar="PORT",
                        help="tie inactive the reset of the flop that drives PORT, in a copy of the netlist")
    options = parser.parse_args()

    try:
        passed = simulate(options)
    except SimulationError as error:
        print(f"FAIL reset: {error}")
        sys.exit(1)
    print(f"reset {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
