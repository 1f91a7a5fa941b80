#!/usr/bin/env python3
"""Scan shift simulation of one level's gate netlist, chain by chain."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

LEVELS = {
    "bgs_tile": {
        "chains": 2,
        "clocks": ["core_clk"],
        "resets": ["core_rst_n"],
    },
    "bgs_splat_slice": {
        "chains": 2,
        "clocks": ["core_clk"],
        "resets": ["core_rst_n"],
    },
    "urchin_bgs": {
        "chains": 12,
        "clocks": ["core_clk", "fabric_clk"],
        "resets": ["core_rst_n", "hresetn"],
    },
}

MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x28"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATES = re.compile(r"^ICGx\d+\w*_ASAP7_75t_[A-Z]+$")
SCAN_FLOP = re.compile(r"^SDFH")

# random bits at the head of every chain's input
BURST = 128


class CheckError(Exception):
    pass


def parse_netlist(path):
    """Modules of a flat-per-module netlist: ports and instance masters."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = []
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                ports.append((direction, width or "", port.strip()))
        masters = {}
        for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            masters[master] = masters.get(master, 0) + 1
        modules[name] = {"ports": ports, "masters": masters}
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def scan_flops(modules, name):
    """Scan flops below one module, through its submodules."""
    count = 0
    for master, instances in modules[name]["masters"].items():
        if SCAN_FLOP.match(master):
            count += instances
        elif master in modules:
            count += instances * scan_flops(modules, master)
    return count


def leaf_masters(modules):
    masters = set()
    for module in modules.values():
        masters.update(module["masters"])
    return {master for master in masters if master not in modules}


def write_cell_models(masters, lib_dir, out):
    """Models of the standard cells from the kit's Liberty, read by Yosys."""
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    libs = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib"))
            if not found:
                raise CheckError(f"no {group} {flavour}VT Liberty in {lib_dir}")
            libs.append(found[0])
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {lib}; "
                     for lib in libs)
    script += f"opt_clean -purge; write_verilog -noattr {out / 'liberty_cells.v'}"
    run(["yosys", "-q", "-p", script], out / "yosys.log", timeout=300)
    text = (out / "liberty_cells.v").read_text()
    models = set(re.findall(r"^module\s+(\S+)\(", text, re.M))

    # Icarus runs a flop held in an always block about twice as slowly as
    # one held in a primitive, so every plain edge-triggered register
    # becomes the primitive below. Its output changes 1 ps after the edge,
    # so that a flop never races a clock that reaches the next flop through
    # more zero-delay buffers.
    flop = re.compile(r"^  always @\(posedge (\S+)\)\n    (\S+) <= (\S+);\n", re.M)
    cells = []
    for module in re.findall(r"^module .*?^endmodule\n", text, re.S | re.M):
        found = flop.search(module)
        if found:
            clock, output, data = found.groups()
            module = flop.sub(f"  scan_model_flop #1 storage ({output}, {clock}, {data});\n", module)
            module = re.sub(rf"^  reg {re.escape(output)};", f"  wire {output};", module, flags=re.M)
        cells.append(module)
    (out / "liberty_cells.v").write_text(TIMESCALE + FLOP_PRIMITIVE + "\n" + "\n".join(cells))

    # The Liberty describes the clock gates by a state table, which Yosys
    # does not read, and the physical cells have no function.
    extra = []
    for master in sorted(masters - models - set(MACROS)):
        if CLOCK_GATES.match(master):
            extra.append(clock_gate_model(master))
        elif PHYSICAL_CELLS.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {master}")
    (out / "extra_cells.v").write_text(TIMESCALE + "\n".join(extra))
    return [out / "liberty_cells.v", out / "extra_cells.v"]


TIMESCALE = "`timescale 1ps / 1ps\n\n"

FLOP_PRIMITIVE = """primitive scan_model_flop (q, clock, d);
  output q;
  reg q;
  input clock, d;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (01) x : ? : x;
    (0x) ? : ? : x;
    (x1) ? : ? : x;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive
"""


def clock_gate_model(name):
    return f"""module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def write_wrapper(level, config, ports, out):
    """The level under test, with clocks on the scan clock and other inputs held."""
    connections = []
    names = {port for _, _, port in ports}
    for needed in config["clocks"] + config["resets"] + ["scan_en", "scan_in", "scan_out"]:
        if needed not in names:
            raise CheckError(f"{level} has no port {needed}")
    for direction, width, port in ports:
        if port in config["clocks"]:
            value = "scan_clock"
        elif port in config["resets"]:
            value = "1'b1"
        elif port in ("scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        else:
            bits = 1
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = abs(high - low) + 1
            value = f"{bits}'d0"
        connections.append(f"    .{port}({value})")
    chains = config["chains"]
    text = (f"module scan_dut (\n"
            f"  input              scan_clock,\n"
            f"  input              scan_en,\n"
            f"  input  [{chains - 1}:0] scan_in,\n"
            f"  output [{chains - 1}:0] scan_out\n"
            f");\n\n"
            f"  {level} u_{level} (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    path = out / "scan_dut.v"
    path.write_text(text)
    return path


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(True)[-10:])
        raise CheckError(f"{command[0]} failed, see {log}\n{tail}")


def chain_length(inputs, outputs):
    """Length and inversion of the chain that turned inputs into outputs.

    A chain of n flops returns at cycle t the bit applied at cycle t - n,
    inverted or not. Exactly one n and one inversion must explain every
    output bit from cycle n on.
    """
    cycles = len(inputs)
    inverted_inputs = inputs.translate(str.maketrans("01", "10"))
    matches = []
    for inversion, stream in ((0, inputs), (1, inverted_inputs)):
        for length in range(1, cycles - BURST + 1):
            if outputs[length:] == stream[:cycles - length]:
                matches.append((length, inversion))
    if len(matches) > 1:
        return None, None, "ambiguous length"
    if matches:
        return matches[0][0], matches[0][1], ""
    if not re.search(r"[01]{%d}$" % BURST, outputs):
        return None, None, "output unknown or floating at the end of the run"
    return None, None, "output does not follow the input"


def check(level, config, args, out):
    netlists = [Path(args.netlist)] + [Path(path) for path in args.partition]
    for netlist in netlists:
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} not found")
    modules = {}
    for netlist in netlists:
        modules.update(parse_netlist(netlist))
    if level not in modules:
        raise CheckError(f"{args.netlist} has no module {level}")
    missing = [name for name in modules[level]["masters"]
               if name in LEVELS and name not in modules]
    if missing:
        raise CheckError(f"no netlist given for {', '.join(missing)}")

    ports = modules[level]["ports"]
    widths = {port: width for _, width, port in ports}
    chains = config["chains"]
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != f"[{chains - 1}:0]":
            raise CheckError(f"{port} is {widths.get(port) or 'missing'}, expected [{chains - 1}:0]")

    # A chain at the top runs through one partition's chain at most, so no
    # chain is longer than the flops of one partition or of the top's own
    # logic. The bench stops earlier, once every chain has returned its burst.
    total_flops = scan_flops(modules, level)
    instances = modules[level]["masters"]
    partition_flops = {name: scan_flops(modules, name) for name in instances if name in LEVELS}
    own_flops = total_flops - sum(instances[name] * flops for name, flops in partition_flops.items())
    limit = max([own_flops, *partition_flops.values()]) + BURST + 100
    print(f"netlist {args.netlist}")
    for path in args.partition:
        print(f"partition {path}")
    print(f"scan flops {total_flops}")

    cells = write_cell_models(leaf_masters(modules), args.lib_dir, out)
    macros = [Path(args.macro_models) / f"{name}.sv" for name in MACROS]
    wrapper = write_wrapper(level, config, ports, out)
    image = out / "scan_bench.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_bench",
         f"-DSCAN_CHAINS={chains}", f"-DSCAN_BURST={BURST}", f"-DSCAN_LIMIT={limit}",
         str(HERE / "scan_bench.sv"), str(wrapper), *map(str, netlists), *map(str, cells),
         *map(str, macros)], out / "compile.log", timeout=args.timeout)
    trace = out / "scan_trace.txt"
    simulation = time.time()
    run(["vvp", "-n", str(image), f"+trace={trace}"], out / "simulate.log", timeout=args.timeout)
    print(f"simulation {time.time() - simulation:.0f} s")

    log = (out / "simulate.log").read_text()
    finished = re.search(r"^shift cycles (\d+)$", log, re.M)
    if not finished:
        raise CheckError(f"simulation did not finish, see {out / 'simulate.log'}")
    cycles = int(finished.group(1))
    print(f"shift cycles {cycles} of at most {limit}")
    violations = re.search(r"^scan_en violations (\d+)$", log, re.M)
    errors = re.findall(r"^(?:ERROR|Error|FATAL|Fatal).*$", log, re.M)
    passed = violations is not None and int(violations.group(1)) == 0 and not errors
    for error in errors[:5]:
        print(error)

    lines = trace.read_text().split()
    inputs = lines[0::2]
    outputs = lines[1::2]
    if len(inputs) != cycles or len(outputs) != cycles or cycles < BURST:
        raise CheckError(f"trace has {len(inputs)} cycles, expected {cycles}")

    streams_in = ["".join(row[chains - 1 - chain] for row in inputs).lower() for chain in range(chains)]
    streams_out = ["".join(row[chains - 1 - chain] for row in outputs).lower() for chain in range(chains)]
    chained = 0
    for chain in range(chains):
        length, inversion, problem = chain_length(streams_in[chain], streams_out[chain])
        if length is not None and not problem and inversion != length % 2:
            problem = "inversion does not match the number of QN stages"
        if problem == "output does not follow the input":
            for other in range(chains):
                crossed = chain_length(streams_in[other], streams_out[chain])[0]
                if other != chain and crossed:
                    problem = f"output follows scan_in[{other}] through {crossed} flops"
        passed = passed and not problem
        if not problem:
            chained += length
        if length is None:
            text = "length unknown"
        else:
            text = f"{length} flops, {'inverted' if inversion else 'not inverted'}"
        print(f"chain {chain:2d}  scan_in[{chain}] -> scan_out[{chain}]  {text}  "
              f"{'FAIL  ' + problem if problem else 'PASS'}")

    if chained != total_flops:
        print(f"flops on chains {chained}, scan flops in the netlist {total_flops}")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition instantiated by the level")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro-models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    level = args.level
    config = LEVELS[level]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        verdict = check(level, config, args, out)
    except CheckError as error:
        print(f"error: {error}")
        verdict = False
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        verdict = False
    print(f"run time {time.time() - start:.0f} s")
    print(f"{'PASS' if verdict else 'FAIL'} scan {level}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
