# ============================================================================
# netlist_lists.py
# Bench includes drawn from the synthesized netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_dlh", "sg13g2_dll")
SWITCHED = "u_canceller."
SWITCHED_NAMES = None
SYNCHRONIZER = re.compile(r"\.sync_stage[12]_reg$")
CLOCKS = ("clk_core", "clk_ring")

INSTANCE = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\\\S+|\w+)\s+\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"^  assign (.*) = (.*);$")

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------


def switched(name):
    """On VDD_SW: by the layout's own list once there is one, else by name."""
    if SWITCHED_NAMES is not None:
        return name in SWITCHED_NAMES
    return name.startswith(SWITCHED)


def split_terms(expression):
    """Bit references of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    terms = []
    for part in re.findall(r"\\\S+\s?(?:\[[0-9:]+\])?|[\w$]+(?:\[[0-9:]+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        terms.append(part.strip())
    return terms


def bit_key(term):
    # An escaped name keeps its brackets, and only a select after it is an index.
    if term.startswith("\\"):
        name, _, select = term.partition(" ")
        index = re.fullmatch(r"\[(\d+)\]", select.strip())
    else:
        name = term.split("[")[0]
        index = re.search(r"\[(\d+)\]$", term)
    return (name.lstrip("\\"), int(index.group(1)) if index else None)


def verilog_ref(key):
    name, index = key
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    return escaped if index is None else f"{escaped}[{index}]"


def expand(term, widths):
    """A vector reference with a range or none, as single bits."""
    name, _ = bit_key(term)
    ranged = re.search(r"\[(\d+):(\d+)\]$", term)
    if ranged:
        high, low = int(ranged.group(1)), int(ranged.group(2))
        return [(name, i) for i in range(high, low - 1, -1)]
    if re.search(r"\[\d+\]$", term):
        return [bit_key(term)]
    width = widths.get(name)
    if width:
        high, low = width
        return [(name, i) for i in range(high, low - 1, -1)]
    return [(name, None)]


def read_netlist(path):
    instances = []
    assigns = []
    widths = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            declared = re.match(r"^  (wire|input|output) \[(\d+):(\d+)\] (\\\S+|\w+)\s*;", line)
            if declared:
                widths[declared.group(4).lstrip("\\")] = (int(declared.group(2)), int(declared.group(3)))
                if declared.group(1) != "wire":
                    ports.add(declared.group(4).lstrip("\\"))
                continue
            port = re.match(r"^  (input|output) (\\\S+|\w+)\s*;", line)
            if port:
                ports.add(port.group(2).lstrip("\\"))
                continue
            match = INSTANCE.match(line)
            if match:
                current = {"master": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                instances.append(current)
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    current["pins"][pin.group(1)] = pin.group(2)
                    continue
                if line.strip() == ");":
                    current = None
                    continue
            match = ASSIGN.match(line)
            if match:
                assigns.append((match.group(1), match.group(2)))
    return instances, assigns, widths, ports


# ----------------------------------------------------------------------------
# Crossing nets
# ----------------------------------------------------------------------------


def crossing_nets(instances, assigns, widths, ports):
    """Bits driven in the canceller with a load or port outside it."""
    alias = {}
    for left, right in assigns:
        lhs = [bit for term in split_terms(left) for bit in expand(term, widths)]
        rhs = [bit for term in split_terms(right) for bit in expand(term, widths)]
        for target, source in zip(lhs, rhs):
            alias[target] = source

    def root(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    driven = {}
    outside = set()
    for inst in instances:
        inside = switched(inst["name"])
        for pin, expression in inst["pins"].items():
            bits = [root(bit) for term in split_terms(expression) for bit in expand(term, widths)]
            for bit in bits:
                if pin in OUTPUT_PINS:
                    driven[bit] = inside
                elif not inside:
                    outside.add(bit)
    for left, _ in assigns:
        for term in split_terms(left):
            for bit in expand(term, widths):
                if bit[0] in ports:
                    outside.add(root(bit))
    return sorted(bit for bit, inside in driven.items() if inside and bit in outside)


# ----------------------------------------------------------------------------
# Clock of a register
# ----------------------------------------------------------------------------


def clock_roots(instances, assigns, widths):
    """Clock port behind each register's CLK pin, through buffers and gates."""
    alias = {}
    for left, right in assigns:
        lhs = [bit for term in split_terms(left) for bit in expand(term, widths)]
        rhs = [bit for term in split_terms(right) for bit in expand(term, widths)]
        for target, source in zip(lhs, rhs):
            alias[target] = source

    # Each driven bit maps to the input that carries the clock through
    source = {}
    for inst in instances:
        master = inst["master"]
        if master.startswith("sg13g2_slgcp"):
            through = "CLK"
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            through = "A"
        else:
            continue
        for pin, expression in inst["pins"].items():
            if pin in OUTPUT_PINS:
                for bit in [bit for term in split_terms(expression) for bit in expand(term, widths)]:
                    source[bit] = bit_key(inst["pins"][through])

    def root(bit):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in alias:
                bit = alias[bit]
            elif bit in source:
                bit = source[bit]
            else:
                break
        return bit[0]

    return {inst["name"]: root(bit_key(inst["pins"]["CLK"])) for inst in instances if "CLK" in inst["pins"]}


# ----------------------------------------------------------------------------
# Include files
# ----------------------------------------------------------------------------


def write_includes(instances, assigns, widths, ports, out_dir):
    crossings = crossing_nets(instances, assigns, widths, ports)
    switched_state = [i for i in instances if switched(i["name"]) and i["master"].startswith(FLOP_PREFIXES)]
    switched_memories = [i for i in instances if switched(i["name"]) and i["master"].startswith("RM_")]
    vdd_registers = [i for i in instances if not switched(i["name"]) and i["master"].startswith(FLOP_PREFIXES[:2])]
    # A register whose reset is tied off has no net to settle
    reset_nets = sorted({bit_key(i["pins"]["RESET_B"]) for i in switched_state
                         if "RESET_B" in i["pins"] and not re.match(r"\d+'", i["pins"]["RESET_B"].strip())})

    with open(f"{out_dir}/crossings.vh", "w") as out:
        out.write(f"localparam int CROSSING_BITS = {len(crossings)};\n\n")
        out.write("task automatic force_crossings;\n")
        for bit in crossings:
            out.write(f"    force dut.{verilog_ref(bit)} = 1'bx;\n")
        out.write("endtask\n\ntask automatic release_crossings;\n")
        for bit in crossings:
            out.write(f"    release dut.{verilog_ref(bit)};\n")
        out.write("endtask\n")

    # The notifier of a cell model turns its state unknown on any change.
    with open(f"{out_dir}/canceller_state.vh", "w") as out:
        out.write(f"localparam int CANCELLER_STATE_CELLS = {len(switched_state)};\n\n")
        out.write("task automatic lose_canceller_state;\n")
        for inst in switched_state:
            ref = "dut." + verilog_ref((inst["name"], None))
            out.write(f"    {ref}.notifier = ({ref}.notifier === 1'b0);\n")
        for inst in switched_memories:
            ref = "dut." + verilog_ref((inst["name"], None)) + ".i_SRAM_1P_behavioral_bm_bist"
            out.write(f"    for (int i = 0; i < 256; i++) {ref}.memory[i] = 'x;\n")
            out.write(f"    {ref}.dr_r = 'x;\n")
        out.write("endtask\n\n")

        # A rail coming up under an asserted reset gives reset values, which
        # the models only take on an event at the reset pin.
        out.write("task automatic settle_canceller_resets;\n")
        for bit in reset_nets:
            ref = "dut." + verilog_ref(bit)
            out.write(f"    if ({ref} === 1'b0) begin\n")
            out.write(f"        force {ref} = 1'b1;\n")
            out.write(f"        #0.01 force {ref} = 1'b0;\n")
            out.write(f"        #0.01 release {ref};\n")
            out.write("    end\n")
        out.write("endtask\n")

    vdd_memories = [i for i in instances if not switched(i["name"]) and i["master"].startswith("RM_")]
    clamps = [i for i in instances if i["name"].startswith("u_iso_")]

    # Power-up contents of the always-on SRAMs are arbitrary but known
    with open(f"{out_dir}/vdd_memories.vh", "w") as out:
        out.write("task automatic fill_vdd_memories;\n")
        for inst in vdd_memories:
            ref = "dut." + verilog_ref((inst["name"], None)) + ".i_SRAM_1P_behavioral_bm_bist"
            out.write(f"    for (int i = 0; i < 256; i++) {ref}.memory[i] = {{$urandom(), $urandom()}};\n")
            out.write(f"    {ref}.dr_r = {{$urandom(), $urandom()}};\n")
        out.write("endtask\n")

    with open(f"{out_dir}/clamp_outputs.vh", "w") as out:
        out.write(f"localparam int CLAMP_BITS = {len(clamps)};\n\n")
        out.write("wire [CLAMP_BITS-1:0] clamp_state = {\n")
        refs = []
        for inst in reversed(clamps):
            pin = [p for p in inst["pins"] if p in OUTPUT_PINS][0]
            refs.append("    dut." + verilog_ref((inst["name"], None)) + "." + pin)
        out.write(",\n".join(refs))
        out.write("\n};\n\n")
        out.write("function automatic string clamp_name(int index);\n    case (index)\n")
        for index, inst in enumerate(clamps):
            out.write(f"        {index}: return \"{inst['name']}\";\n")
        out.write("        default: return \"?\";\n    endcase\nendfunction\n")

    with open(f"{out_dir}/vdd_registers.vh", "w") as out:
        out.write(f"localparam int VDD_REGISTERS = {len(vdd_registers)};\n\n")
        out.write(f"wire [VDD_REGISTERS-1:0] vdd_state = {{\n")
        refs = ["    dut." + verilog_ref((inst["name"], None)) + ".Q" for inst in reversed(vdd_registers)]
        out.write(",\n".join(refs))
        out.write("\n};\n\n")
        out.write("function automatic string register_name(int index);\n    case (index)\n")
        for index, inst in enumerate(vdd_registers):
            out.write(f"        {index}: return \"{inst['name']}\";\n")
        out.write("        default: return \"?\";\n    endcase\nendfunction\n")

    # Registers of the two-flop and reset synchronizers, by clock
    roots = clock_roots(instances, assigns, widths)
    synchronizers = {clock: [] for clock in CLOCKS}
    for inst in instances:
        if SYNCHRONIZER.search(inst["name"]) and inst["master"].startswith(FLOP_PREFIXES[:2]):
            clock = roots.get(inst["name"])
            if clock not in synchronizers:
                sys.exit(f"netlist_lists: {inst['name']} is clocked from {clock}, not from a clock port")
            synchronizers[clock].append(inst)

    with open(f"{out_dir}/synchronizers.vh", "w") as out:
        for clock in CLOCKS:
            width = len(synchronizers[clock])
            out.write(f"localparam int SYNC_{clock.upper()} = {width};\n\n")
            out.write(f"wire [SYNC_{clock.upper()}-1:0] sync_{clock} = {{\n")
            refs = ["    dut." + verilog_ref((inst["name"], None)) + ".Q" for inst in reversed(synchronizers[clock])]
            out.write(",\n".join(refs))
            out.write("\n};\n\n")
            out.write(f"function automatic string sync_{clock}_name(int index);\n    case (index)\n")
            for index, inst in enumerate(synchronizers[clock]):
                out.write(f"        {index}: return \"{inst['name']}\";\n")
            out.write("        default: return \"?\";\n    endcase\nendfunction\n\n")

    print(f"crossing bits {len(crossings)}, canceller state cells {len(switched_state)}, "
          f"canceller SRAMs {len(switched_memories)}, VDD registers {len(vdd_registers)}, "
          f"canceller reset nets {len(reset_nets)}, VDD SRAMs {len(vdd_memories)}, clamp cells {len(clamps)}, "
          f"synchronizer registers {len(synchronizers['clk_core'])} on clk_core and {len(synchronizers['clk_ring'])} on clk_ring")
    if not crossings or not switched_state or not vdd_registers or not all(synchronizers.values()):
        sys.exit("netlist_lists: empty list, the netlist was not read")


# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------


def bypass_clamp(netlist, clamp, out_path):
    """Copy of the netlist with one clamp cell replaced by a buffer."""
    lines = open(netlist).read().split("\n")
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2).lstrip("\\") == clamp:
            end = number + 1
            pins = {}
            while lines[end].strip() != ");":
                pin = PIN.match(lines[end])
                pins[pin.group(1)] = pin.group(2)
                end += 1
            data = [value for pin, value in pins.items() if pin not in OUTPUT_PINS and value != "pwr_iso_en"]
            output = [value for pin, value in pins.items() if pin in OUTPUT_PINS]
            lines[number:end + 1] = [f"  sg13g2_buf_1 {match.group(2)}  (", f"    .A({data[0]}),", f"    .X({output[0]})", "  );"]
            open(out_path, "w").write("\n".join(lines))
            print(f"bypassed {clamp}: {data[0].strip()} drives {output[0].strip()} directly")
            return
    sys.exit(f"netlist_lists: no clamp {clamp}")


def unreset_port(netlist, port, out_path):
    """Copy of the netlist whose register driving a port has no reset."""
    text = open(netlist).read()
    pattern = re.compile(r"(  sg13g2_dfrbpq\w* \S+\s+\(\n(?:    \.\w+\(.*\),?\n)*?)    \.RESET_B\((.*)\)(,?)\n((?:    \.\w+\(.*\),?\n)*?)(?=  \);)")
    for match in pattern.finditer(text):
        if re.search(r"\.Q\(" + re.escape(port) + r"\)", match.group(0)):
            changed = match.group(1) + "    .RESET_B(1'b1)" + match.group(3) + "\n" + match.group(4)
            open(out_path, "w").write(text[:match.start()] + changed + text[match.end():])
            print(f"register driving {port} has lost its reset ({match.group(2).strip()})")
            return
    sys.exit(f"netlist_lists: no register drives {port}")


def unreset_instance(netlist, name, out_path):
    """Copy of the netlist in which one named register has no reset."""
    lines = open(netlist).read().split("\n")
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2).lstrip("\\") == name:
            end = number + 1
            while lines[end].strip() != ");":
                pin = PIN.match(lines[end])
                if pin and pin.group(1) == "RESET_B":
                    comma = "," if lines[end].rstrip().endswith(",") else ""
                    lines[end] = f"    .RESET_B(1'b1){comma}"
                    open(out_path, "w").write("\n".join(lines))
                    print(f"{name} has lost its reset ({pin.group(2).strip()})")
                    return
                end += 1
            sys.exit(f"netlist_lists: {name} has no reset pin")
    sys.exit(f"netlist_lists: no instance {name}")


def cut_reset(netlist, net, out_path):
    """Copy of the netlist whose registers on one reset net have no reset."""
    text = open(netlist).read()
    pattern = f".RESET_B({net})"
    count = text.count(pattern)
    if count == 0:
        sys.exit(f"netlist_lists: no register on reset net {net}")
    open(out_path, "w").write(text.replace(pattern, ".RESET_B(1'b1)"))
    print(f"{count} registers on {net} have lost their reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out-dir")
    parser.add_argument("--bypass", help="clamp instance to replace by a buffer")
    parser.add_argument("--unreset", help="output port whose register loses its reset")
    parser.add_argument("--cut-reset", help="reset net whose registers lose their reset")
    parser.add_argument("--unreset-instance", help="register instance that loses its reset")
    parser.add_argument("--faulty", help="path of the faulty netlist copy")
    parser.add_argument("--switched", help="file of the instances on VDD_SW, one a line")
    args = parser.parse_args()
    if args.switched:
        global SWITCHED_NAMES
        with open(args.switched) as names:
            SWITCHED_NAMES = {line.strip() for line in names if line.strip()}
        if not SWITCHED_NAMES:
            sys.exit(f"netlist_lists: {args.switched} names no instance")
    if args.bypass:
        bypass_clamp(args.netlist, args.bypass, args.faulty)
        return
    if args.unreset:
        unreset_port(args.netlist, args.unreset, args.faulty)
        return
    if args.cut_reset:
        cut_reset(args.netlist, args.cut_reset, args.faulty)
        return
    if args.unreset_instance:
        unreset_instance(args.netlist, args.unreset_instance, args.faulty)
        return
    write_includes(*read_netlist(args.netlist), args.out_dir)


if __name__ == "__main__":
    main()
