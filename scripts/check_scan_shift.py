# Scan chain trace and shift testbench writer

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift_netlist as netlist  # noqa: E402

TOOL = "check_scan_shift"


def trace_targets(connectivity, net, parity, depth=0):
    """Chain targets that a net reaches through buffers and inverters:
    scan inputs of scan flops and output ports, each with its inversion."""
    targets = []
    if depth > 64:
        return [("loop", net, parity)]
    for index, pin in connectivity.loads.get(net, []):
        info = connectivity.info(index)
        if info.flop and "SI" in info.directions:
            if pin == "SI":
                targets.append(("flop", index, parity))
            continue
        inversion = info.pass_kind()
        if inversion is None:
            continue
        output = info.outputs()[0]
        next_net = connectivity.flat.cells[index][3].get(output)
        if next_net is not None:
            targets.extend(trace_targets(connectivity, next_net, parity ^ inversion, depth + 1))
    for bit in connectivity.port_of_net.get(net, []):
        if connectivity.flat.port_directions[bit] == "output":
            targets.append(("port", bit, parity))
    return targets


def trace_chain(connectivity, chain, seen):
    """Follow scan_in[chain] through SI and QN. Returns the flops, the
    inversion parity, the end port and a fault description or None."""
    flat = connectivity.flat
    start = f"scan_in[{chain}]"
    if start not in flat.ports:
        return [], 0, None, f"no port {start}"
    net = flat.ports[start]
    parity = 0
    flops = []
    while True:
        targets = [target for target in trace_targets(connectivity, net, parity)
                   if not (target[0] == "port" and not target[1].startswith("scan_out"))]
        if len(targets) != 1:
            return flops, parity, None, f"stops or splits after {len(flops)} flops ({len(targets)} scan targets)"
        kind, item, parity = targets[0]
        if kind == "loop":
            return flops, parity, None, f"buffer loop after {len(flops)} flops"
        if kind == "port":
            return flops, parity, item, None
        if item in seen:
            return flops, parity, None, f"meets {flat.cells[item][0]} a second time (chain {seen[item]})"
        seen[item] = chain
        flops.append(item)
        cell = flat.cells[item]
        if "QN" not in cell[3]:
            return flops, parity, None, f"{cell[0]} has no QN net"
        # QN inverts every stage.
        parity ^= 1
        net = cell[3]["QN"]


def clock_ports(connectivity):
    """Input ports that reach a flop's clock pin through buffers,
    inverters and clock gates."""
    flat = connectivity.flat
    ports = set()
    for index, (path, cell_name, level, pins) in enumerate(flat.cells):
        info = connectivity.info(index)
        if info is None or not info.flop or "CLK" not in pins:
            continue
        net = pins["CLK"]
        for depth in range(64):
            bits = [bit for bit in connectivity.port_of_net.get(net, [])
                    if flat.port_directions[bit] == "input"]
            if bits:
                ports.update(bits)
                break
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver = drivers[0][0]
            driver_info = connectivity.info(driver)
            driver_pins = flat.cells[driver][3]
            if driver_info.clock_gate:
                net = driver_pins.get("CLK")
            elif driver_info.pass_kind() is not None:
                net = driver_pins.get(driver_info.inputs()[0])
            else:
                break
            if net is None:
                break
    return sorted(ports)


def port_declarations(module):
    declarations = []
    for port in module.port_order:
        bounds = module.ranges.get(port)
        width = "" if bounds is None else f" [{bounds[0]}:{bounds[1]}]"
        declarations.append((port, module.ports[port], width, bounds))
    return declarations


def write_testbench(path, module, chains, clocks, enable_port):
    lengths = [chain["length"] for chain in chains]
    parities = [chain["parity"] for chain in chains]
    longest = max([length for length in lengths if length >= 0] + [1])
    count = len(chains)
    alternating = longest + 4
    walk = 2 * alternating
    cycles = walk + 4 + longest + 8
    scan_in_bounds = module.ranges.get("scan_in")
    lines = []
    lines.append("// Scan shift testbench, written by scripts/check_scan_shift.py")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int ALTERNATING = {alternating};")
    lines.append(f"  localparam int WALK = {walk};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};")
    lines.append(f"  localparam bit PARITY [CHAINS] = '{{{', '.join(str(value) for value in parities)}}};")
    lines.append("")
    for port, direction, width, bounds in port_declarations(module):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    connections = [f"    .{port}({port})" for port in module.port_order]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // shift pattern: alternating bits, zeros, then a walking one")
    lines.append("  function automatic bit pattern(int chain, int cycle);")
    lines.append("    if (cycle < 0) return 1'b0;")
    lines.append("    if (cycle < ALTERNATING) return bit'((cycle + chain) % 2);")
    lines.append("    return bit'(cycle == WALK + chain % 4);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int first_mismatch [CHAINS];")
    lines.append("  int walk_seen [CHAINS];")
    lines.append("  bit observed;")
    lines.append("  bit expected;")
    lines.append("")
    lines.append("  initial begin")
    for port, direction, width, bounds in port_declarations(module):
        if direction != "input" or port in clocks or port in ("scan_in", enable_port):
            continue
        lines.append(f"    {port} = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    {enable_port} = 1'b1;")
    lines.append("    scan_in = '0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      mismatches[chain] = 0;")
    lines.append("      first_mismatch[chain] = -1;")
    lines.append("      walk_seen[chain] = -1;")
    lines.append("    end")
    lines.append(f"    $display(\"scan_shift_tb: %0d chains, %0d shifts, clocks {' '.join(clocks)}, other inputs random\", CHAINS, CYCLES);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      #5;")
    lines.append("      // compare with the bit shifted in LENGTH cycles ago")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        observed = scan_out[chain];")
    lines.append("        if (LENGTH[chain] >= 0) begin")
    lines.append("          expected = pattern(chain, cycle - LENGTH[chain]) ^ PARITY[chain];")
    lines.append("          if (cycle >= LENGTH[chain] && observed != expected) begin")
    lines.append("            if (mismatches[chain] < 3)")
    lines.append("              $display(\"scan_shift_tb: chain %0d shift %0d: scan_out %0b, expected %0b\", chain, cycle, observed, expected);")
    lines.append("            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;")
    lines.append("            mismatches[chain]++;")
    lines.append("          end")
    lines.append("          if (walk_seen[chain] < 0 && cycle > WALK + chain % 4 && observed == !PARITY[chain])")
    lines.append("            walk_seen[chain] = cycle - (WALK + chain % 4);")
    lines.append("        end")
    lines.append("      end")
    lines.append("")
    lines.append("      // drive the next bits, hold the enable, stir the other inputs")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("        scan_in[chain] = pattern(chain, cycle);")
    for port, direction, width, bounds in port_declarations(module):
        if direction != "input" or port in clocks or port in ("scan_in", enable_port):
            continue
        size = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        words = (size + 31) // 32
        randoms = ", ".join("$urandom()" for _ in range(words))
        lines.append(f"      {port} = {size}'({{{randoms}}});")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append("    // one line for each chain")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (LENGTH[chain] < 0)")
    lines.append("        $display(\"FAIL  shift chain %0d: no traced length, nothing to compare\", chain);")
    lines.append("      else if (mismatches[chain] == 0 && walk_seen[chain] == LENGTH[chain])")
    lines.append("        $display(\"PASS  shift chain %0d: %0d flops, %0s, pattern out after exactly %0d shifts\",")
    lines.append("                 chain, LENGTH[chain], PARITY[chain] ? \"inverting\" : \"non-inverting\", walk_seen[chain]);")
    lines.append("      else")
    lines.append("        $display(\"FAIL  shift chain %0d: %0d flops, %0d mismatches from shift %0d, walking one seen after %0d shifts\",")
    lines.append("                 chain, LENGTH[chain], mismatches[chain], first_mismatch[chain], walk_seen[chain]);")
    lines.append("    end")
    lines.append("    $display(\"scan_shift_tb: done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def write_extra_models(path, cell_names, physical_names, library):
    """Models of the kit's clock gates, which read_liberty leaves out: the
    enable and test enable are latched while the clock is low. Fill, tap
    and decap cells get empty modules."""
    lines = ["// Clock gate and physical cell models, written by scripts/check_scan_shift.py", ""]
    for name in physical_names:
        lines += [f"module {name} ();", "endmodule", ""]
    for name in cell_names:
        info = library.cell(name)
        pins = {pin for pin, way in info.directions.items() if way in ("input", "output")}
        if pins != {"CLK", "ENA", "SE", "GCLK"}:
            raise netlist.CheckError(f"clock gate {name} has pins {' '.join(sorted(pins))}")
        lines += [
            f"module {name} (",
            "  input  logic CLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  output logic GCLK",
            ");",
            "",
            "  logic enable_latched;",
            "",
            "  always_latch begin",
            "    if (!CLK) enable_latched = ENA | SE;",
            "  end",
            "",
            "  assign GCLK = CLK & enable_latched;",
            "",
            "endmodule",
            "",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="trace scan chains and write the shift testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-netlist", default="")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--cells", required=True, help="file for the cell names that yosys must model")
    parser.add_argument("--extra-models", required=True, help="file for the clock gate and physical cell models")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--chains", type=int, required=True, help="number of chains that the design must have")
    arguments = parser.parse_args()

    library = netlist.Library(netlist.environment_flow_home())
    modules, flat = netlist.load_design(arguments.netlist, arguments.top, arguments.tile_netlist, library, TOOL)
    connectivity = netlist.Connectivity(flat, library)
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", arguments.enable):
        if port not in module.ports:
            raise netlist.CheckError(f"{arguments.top} has no port {port}")
    chain_count = len(module.port_bits("scan_in"))
    if len(module.port_bits("scan_out")) != chain_count:
        raise netlist.CheckError("scan_in and scan_out differ in width")
    if chain_count != arguments.chains:
        raise netlist.CheckError(f"{arguments.top} has {chain_count} scan inputs, {arguments.chains} chains expected")

    # trace every chain
    failures = 0
    seen = {}
    chains = []
    for chain in range(chain_count):
        flops, parity, end, fault = trace_chain(connectivity, chain, seen)
        levels = sorted({flat.cells[index][2].rstrip("/") or arguments.top for index in flops})
        if fault is None and end != f"scan_out[{chain}]":
            fault = f"ends at {end}"
        if fault is None:
            print(f"PASS  trace chain {chain}: {len(flops)} flops, {'inverting' if parity else 'non-inverting'}, "
                  f"through {' '.join(levels)}", flush=True)
            chains.append({"length": len(flops), "parity": parity})
        else:
            print(f"FAIL  trace chain {chain}: {fault}", flush=True)
            failures += 1
            chains.append({"length": -1, "parity": 0})

    # every scan flop on exactly one chain
    scan_flops = [index for index, cell in enumerate(flat.cells)
                  if (info := library.cell(cell[1])) is not None and info.flop and "SI" in info.directions]
    off_chain = [flat.cells[index][0] for index in scan_flops if index not in seen]
    if off_chain:
        print(f"FAIL  trace coverage: {len(off_chain)} of {len(scan_flops)} scan flops on no chain, "
              f"such as {' '.join(off_chain[:3])}", flush=True)
        failures += 1
    else:
        print(f"PASS  trace coverage: all {len(scan_flops)} scan flops on the {chain_count} chains", flush=True)

    # clocks and testbench
    clocks = sorted({bit.split("[")[0] for bit in clock_ports(connectivity)})
    if not clocks:
        raise netlist.CheckError("no clock port reaches a flop")
    cycles = write_testbench(arguments.testbench, module, chains, clocks, arguments.enable)
    used = sorted({cell[1] for cell in flat.cells if library.cell(cell[1]) is not None})
    gates = [name for name in used if library.cell(name).clock_gate]
    physical = sorted({cell[1] for cell in flat.cells if library.cell(cell[1]) is None})
    write_extra_models(arguments.extra_models, gates, physical, library)
    with open(arguments.cells, "w") as handle:
        handle.write("\n".join(name for name in used if name not in gates) + "\n")
    with open(arguments.cells + ".libs", "w") as handle:
        handle.write("\n".join(path for path in sorted(library.files.values())) + "\n")
    netlist.progress(TOOL, f"testbench {arguments.testbench}: {cycles} shifts, clocks {' '.join(clocks)}, "
                     f"{len(used)} cell types")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
