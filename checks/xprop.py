#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

# Control outputs that must never read X once reset has acted
CONTROL_OUTPUTS = ["desc_ready", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
                   "tx0_data[64]", "tx1_data[64]", "cfg_phase", "scan_out"]

# Reset held for this many core cycles, outputs judged from this many cycles after release to the end of the run
RESET_CYCLES = 24
SETTLE_CYCLES = 8
RUN_CYCLES = 600

PENDING_KEY = "xprop_control_outputs"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL with resets and clocks alone.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", help="top module, in place of the design file's")
    parser.add_argument("--files", nargs="*", help="RTL files, in place of the design file's")
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in Path("sim").glob("*.v")),
                        help="SRAM models")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--result", default="build/checks/xprop.txt")
    return parser.parse_args()


def design_settings(arguments):
    design = {}
    if Path(arguments.design).exists():
        design = json.loads(Path(arguments.design).read_text())
    elif not (arguments.top and arguments.files):
        raise RuntimeError(f"{arguments.design} does not exist and no --top and --files were given")
    top = arguments.top or design["top"]
    files = arguments.files or design["files"]
    includes = design.get("inc") or []
    defines = design.get("defines") or {}
    clocks = list(design.get("clocks") or [])
    for port, period in (("core_clk", 0.8889), ("rx_fclk0", 1.0), ("rx_fclk1", 1.0)):
        if port not in [clock["port"] for clock in clocks]:
            clocks.append({"port": port, "period_ns": period})
    resets = []
    if design.get("reset"):
        resets.append(design["reset"])
    resets.extend(design.get("more_resets") or [])
    if not resets:
        resets = [{"port": name, "active": "low"} for name in ("rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n")]
    return top, files, includes, defines, clocks, resets


def header_ports(top, files):
    """Ports of an ANSI module header with constant ranges, read from the source text."""
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
        if not match:
            continue
        ports = []
        direction, high, low = None, 0, 0
        for item in match.group(2).split(","):
            declaration = re.match(r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$",
                                   item)
            if not declaration:
                return []
            if declaration.group(1):
                direction = declaration.group(1)
                high, low = int(declaration.group(2) or 0), int(declaration.group(3) or 0)
            ports.append((direction, high, low, declaration.group(4)))
        return ports
    return []


def top_ports(top, files, includes, out_dir):
    """Port directions and widths of the top, from its header or else as Yosys elaborates it."""
    ports = header_ports(top, files)
    if ports:
        return ports
    listing = out_dir / "ports.txt"
    reads = " ".join(f"-I{path}" for path in includes)
    script = f"read_verilog -sv -defer {reads} {' '.join(files)}; hierarchy -top {top}; tee -q -o {listing} portlist {top}"
    with open(out_dir / "ports.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)
    for line in listing.read_text().splitlines():
        match = re.match(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$", line.strip())
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, int(high), int(low), name))
    if not ports:
        raise RuntimeError(f"no ports read for {top}")
    return ports


def bench(top, ports, clocks, resets):
    clock_periods = {clock["port"]: float(clock["period_ns"]) * 1000.0 for clock in clocks if clock.get("period_ns")}
    reset_levels = {reset["port"]: 0 if reset.get("active", "low") == "low" else 1 for reset in resets}
    core_period = clock_periods.get("core_clk", next(iter(clock_periods.values())))
    lines = ["`timescale 1ps/1fs", "module xprop_bench;"]
    connections = []
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high != low else ""
        if direction == "input":
            value = 1 - reset_levels[name] if name in reset_levels else 0
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    # Clocks start at different phases, as the lanes are asynchronous to core_clk
    for index, (name, period) in enumerate(sorted(clock_periods.items())):
        lines.append(f"  initial begin #{137.0 * index:.3f}; forever #{period / 2.0:.3f} {name} = ~{name}; end")

    # Resets start inactive and fall after the first edge, so that flops with an asynchronous reset see it
    assertion = core_period
    release = assertion + RESET_CYCLES * core_period
    judged_from = release + SETTLE_CYCLES * core_period
    lines.append("  initial begin")
    lines.append(f"    #{assertion:.3f};")
    for name, level in reset_levels.items():
        lines.append(f"    {name} = {level};")
    lines.append(f"    #{release - assertion:.3f};")
    for name, level in reset_levels.items():
        lines.append(f"    {name} = {1 - level};")
    lines.append("  end")

    # Judged on every falling edge of core_clk, when the outputs of its rising edge have settled
    lines.append("  integer unknown_count = 0;")
    lines.append("  always @(negedge core_clk) begin")
    lines.append(f"    if ($realtime >= {judged_from:.3f}) begin")
    for output in CONTROL_OUTPUTS:
        lines.append(f"      if ($isunknown({output})) begin")
        lines.append(f"        if (unknown_count < 50) $display(\"UNKNOWN %0t {output} %b\", $time, {output});")
        lines.append("        unknown_count = unknown_count + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    #{judged_from + RUN_CYCLES * core_period:.3f};")
    for output in CONTROL_OUTPUTS:
        lines.append(f"    $display(\"FINAL {output} %b\", {output});")
    lines.append("    $display(\"CHECKED %0d\", unknown_count);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    result_path = Path(arguments.result)
    pending_path = result_path.with_suffix(".pending")
    result_path.unlink(missing_ok=True)
    pending_path.unlink(missing_ok=True)

    unknown = []
    try:
        top, files, includes, defines, clocks, resets = design_settings(arguments)
        ports = top_ports(top, files, includes, out_dir)
        names = {name for _, _, _, name in ports}
        for output in CONTROL_OUTPUTS:
            if output.split("[")[0] not in names:
                raise RuntimeError(f"the top has no port {output}")

        cells = kit_models.kit_cells(files)
        models_path = out_dir / "kit_cells.v"
        missing = kit_models.write_models(cells, models_path, out_dir / "kit_cells.log")
        if missing:
            raise RuntimeError(f"no model for {' '.join(sorted(missing))}")

        bench_path = out_dir / "xprop_bench.sv"
        bench_path.write_text(bench(top, ports, clocks, resets))
        compile_command = ["iverilog", "-g2012", "-o", str(out_dir / "xprop.vvp"), "-s", "xprop_bench"]
        compile_command += [f"-I{path}" for path in includes]
        compile_command += [f"-D{name}={value}" for name, value in defines.items()]
        compile_command += [str(bench_path), str(models_path)] + list(arguments.models) + list(files)
        compiled = subprocess.run(compile_command, capture_output=True, text=True)
        (out_dir / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            raise RuntimeError(f"iverilog failed, see {out_dir / 'compile.log'}")
        simulated = subprocess.run(["vvp", "-n", str(out_dir / "xprop.vvp")], capture_output=True, text=True,
                                   timeout=1800)
        (out_dir / "simulation.log").write_text(simulated.stdout + simulated.stderr)
        if "CHECKED" not in simulated.stdout:
            raise RuntimeError(f"the simulation did not finish, see {out_dir / 'simulation.log'}")
        unknown = [line for line in simulated.stdout.splitlines() if line.startswith("UNKNOWN")]
        final = [line.split(" ", 1)[1] for line in simulated.stdout.splitlines() if line.startswith("FINAL")]
        count = int(re.search(r"CHECKED (\d+)", simulated.stdout).group(1))
    except (RuntimeError, subprocess.SubprocessError, OSError, KeyError) as error:
        result_path.write_text(f"did not run: {error}\nXPROP FAIL\n")
        pending_path.write_text(f"{PENDING_KEY}  the four-state simulation did not run: {error}\n")
        print(f"xprop: {error}")
        print("XPROP FAIL")
        return 1

    outputs = sorted({line.split()[2] for line in unknown})
    lines = [f"{top}: resets held {RESET_CYCLES} core cycles, judged from {SETTLE_CYCLES} cycles after release "
             f"for {RUN_CYCLES} cycles"]
    if count:
        lines.append(f"{count} samples unknown on {', '.join(outputs)}")
        lines.extend(unknown[:20])
        pending_path.write_text(f"{PENDING_KEY}  unknown after reset in the four-state simulation: {', '.join(outputs)}\n")
    else:
        lines.append(f"no control output unknown ({', '.join(CONTROL_OUTPUTS)})")
    lines.append(f"at the end: {', '.join(final)}")
    verdict = "XPROP FAIL" if count else "XPROP PASS"
    lines.append(verdict)
    result_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
