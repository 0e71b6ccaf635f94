import argparse
import fnmatch
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


class Failure(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if not word.startswith(("//", "/*")):
            found.append((word, match.start(), match.end()))
    return text, found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def parse(path):
    text, found = tokens(path)
    modules = {}
    module = None
    position = 0
    count = len(found)

    def word(index):
        return found[index][0] if index < count else ""

    def read_range(index):
        if word(index) != "[":
            return None, index
        end = index
        while word(end) != "]":
            end += 1
        parts = [found[k][0] for k in range(index + 1, end)]
        if ":" in parts:
            split = parts.index(":")
            return (int("".join(parts[:split])), int("".join(parts[split + 1:]))), end + 1
        return (int("".join(parts)), int("".join(parts))), end + 1

    def read_net(index):
        # net name, bit select or constant
        name = word(index)
        index += 1
        if re.match(r"\d+'", name):
            return ["=" + name], index
        if word(index) == "[":
            bits, index = read_range(index)
            if bits[0] == bits[1]:
                return [f"{name}[{bits[0]}]"], index
            step = -1 if bits[0] > bits[1] else 1
            return [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)], index
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high > low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    def read_expression(index):
        if word(index) == "{":
            bits = []
            index += 1
            while word(index) != "}":
                part, index = read_expression(index)
                bits.extend(part)
                if word(index) == ",":
                    index += 1
            return bits, index + 1
        return read_net(index)

    while position < count:
        current = word(position)
        if current == "module":
            module = Module(word(position + 1))
            modules[module.name] = module
            position += 2
            # ansi or plain header
            while word(position) != ";":
                if word(position) in DIRECTIONS:
                    position = read_declaration(found, position, module, read_range)
                else:
                    position += 1
            position += 1
        elif current == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif current in DIRECTIONS:
            position = read_declaration(found, position, module, read_range)
        elif current in ("wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            bits, position = read_range(position)
            while word(position) != ";":
                if word(position) != "," and bits:
                    module.ranges[word(position)] = bits
                position += 1
            position += 1
        elif current == "assign":
            left, position = read_expression(position + 1)
            right, position = read_expression(position + 1)
            module.aliases.extend(zip(left, right))
            position += 1
        elif re.match(r"[A-Za-z_\\]", current) and re.match(r"[A-Za-z_\\]", word(position + 1)) \
                and word(position + 2) == "(":
            instance = Instance(current, word(position + 1))
            position += 3
            while word(position) != ")":
                if word(position) == ".":
                    pin = word(position + 1)
                    start = found[position + 3][1]
                    if word(position + 3) == ")":
                        bits = []
                        end_index = position + 3
                    else:
                        bits, end_index = read_expression(position + 3)
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, found[end_index][1])
                    position = end_index + 1
                else:
                    position += 1
            module.instances.append(instance)
            position += 2
        else:
            # always blocks and other behaviour only matter to the simulator
            position += 1
    return text, modules


def read_declaration(found, position, module, read_range):
    direction = found[position][0]
    position += 1
    while found[position][0] in ("wire", "reg", "logic", "signed"):
        position += 1
    bits, position = read_range(position)
    while found[position][0] not in (";", ")"):
        name = found[position][0]
        if name == ",":
            if found[position + 1][0] in DIRECTIONS:
                return position + 1
        else:
            module.ports[name] = direction
            if bits:
                module.ranges[name] = bits
        position += 1
    return position


def pin_bits(instance, pin, library):
    bits = instance.pins.get(pin, [])
    cell = library.get(instance.cell)
    if cell is None or pin not in cell.ranges or len(bits) <= 1:
        return {pin: bits[0]} if bits else {}
    high, low = cell.ranges[pin]
    step = -1 if high > low else 1
    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
    return dict(zip(names, bits))


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high > low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.flops = []
        self.other_sequential = []
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    self.drivers[bit] = ("port", bit)
        for alias, source in module.aliases:
            self.drivers[alias] = ("alias", source)
        for instance in module.instances:
            cell = library.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise Failure(f"no model gives the pin directions of {instance.cell}")
                continue
            if SCAN_FLOP.match(instance.cell):
                self.flops.append(instance)
            elif SEQUENTIAL.match(instance.cell):
                self.other_sequential.append(instance)
            for pin in instance.pins:
                if pin not in cell.ports:
                    raise Failure(f"{instance.cell} has no pin {pin}")
                if cell.ports[pin] != "output":
                    continue
                for bit_name, net in pin_bits(instance, pin, library).items():
                    if net in self.drivers:
                        raise Failure(f"net {shown(net)} has two drivers")
                    self.drivers[net] = (instance, bit_name)

    def trace_back(self, net):
        # through buffers and inverters to the scan source of a net
        inverters = 0
        buffers = 0
        for _ in range(10000):
            if net.startswith("="):
                return ("constant", net[1:]), inverters, buffers
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inverters, buffers
            source, pin = driver
            if source == "port":
                return ("in", pin), inverters, buffers
            if source == "alias":
                net = pin
                continue
            if SCAN_FLOP.match(source.cell) and pin == "QN":
                return ("flop", source), inverters, buffers
            if source.cell == "tpa_bank":
                return ("bank", source, pin), inverters, buffers
            if BUFFER.match(source.cell) or INVERTER.match(source.cell):
                inverters += 1 if INVERTER.match(source.cell) else 0
                buffers += 1
                net = source.pins["A"][0]
                continue
            return ("cell", f"{source.cell} {shown(source.name)} pin {pin}"), inverters, buffers
        return ("loop", net), inverters, buffers

    def scan_outputs(self):
        if self.module.ports.get("scan_in") != "input" or self.module.ports.get("scan_out") != "output":
            raise Failure(f"{self.module.name} has no scan_in and scan_out ports")
        return sorted(port_bits(self.module, "scan_out"), key=bit_index)


def shown(name):
    return name[1:] if name.startswith("\\") else name


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def trace_chains(level, bank_chains):
    outputs = level.scan_outputs()
    chains = []
    used_banks = {}
    for index, out_port in enumerate(outputs):
        chain = {"chain": index, "flops": 0, "own_flops": [], "inverters": 0, "buffers": 0,
                 "segments": [], "problem": "", "start": None}
        visited = set()
        net = out_port
        while True:
            source, inverters, buffers = level.trace_back(net)
            chain["inverters"] += inverters
            chain["buffers"] += buffers
            kind = source[0]
            if kind == "in":
                chain["start"] = bit_index(source[1])
                break
            if kind == "flop":
                flop = source[1]
                if flop.name in visited:
                    chain["problem"] = f"loop at {shown(flop.name)}"
                    break
                visited.add(flop.name)
                chain["own_flops"].append(flop.name)
                chain["flops"] += 1
                if len(flop.pins.get("SI", [])) != 1:
                    chain["problem"] = f"SI of {shown(flop.name)} is not connected"
                    break
                net = flop.pins["SI"][0]
                continue
            if kind == "bank":
                instance, pin = source[1], source[2]
                bank_chain = bit_index(pin)
                key = (instance.name, bank_chain)
                if bank_chains is None or bank_chain >= len(bank_chains):
                    chain["problem"] = f"{instance.name} {pin} has no chain"
                    break
                if key in used_banks:
                    chain["problem"] = f"{instance.name} chain {bank_chain} also on chain {used_banks[key]}"
                    break
                used_banks[key] = index
                inside = bank_chains[bank_chain]
                chain["flops"] += inside["flops"]
                chain["inverters"] += inside["inverters"]
                chain["segments"].append(f"{instance.name}:{bank_chain}")
                connections = pin_bits(instance, "scan_in", level.library)
                net = connections.get(f"scan_in[{bank_chain}]")
                if net is None:
                    chain["problem"] = f"{instance.name} scan_in[{bank_chain}] is not connected"
                    break
                continue
            chain["problem"] = f"chain is fed by {kind} {source[1]}"
            break
        if not chain["problem"] and chain["start"] != index:
            chain["problem"] = f"chain starts at scan_in[{chain['start']}]"
        chain["own_flops"].reverse()
        chain["segments"].reverse()
        chain["parity"] = (chain["flops"] + chain["inverters"]) % 2
        chains.append(chain)
    return chains, used_banks


def coverage(level, chains, used_banks, bank_chains):
    on_chains = {}
    for chain in chains:
        for name in chain["own_flops"]:
            on_chains[name] = on_chains.get(name, 0) + 1
    missing = [flop.name for flop in level.flops if flop.name not in on_chains]
    shared = [name for name, count in on_chains.items() if count > 1]
    total = len(level.flops)
    banks = [instance for instance in level.module.instances if instance.cell == "tpa_bank"]
    for instance in banks:
        for index, inside in enumerate(bank_chains or []):
            total += inside["flops"]
            if (instance.name, index) not in used_banks:
                missing.append(f"{inside['flops']} flops of {instance.name} chain {index}")
    held = sum(chain["flops"] for chain in chains)
    return {"total": total, "held": held, "missing": missing, "shared": shared}


def load_library(paths):
    library = {}
    for path in paths:
        _, modules = parse(path)
        library.update(modules)
    return library


def read_level(netlist, library, name):
    text, modules = parse(netlist)
    if name not in modules:
        raise Failure(f"{netlist} has no module {name}")
    return text, modules[name]


def apply_edits(recipe, text, module, chains):
    # swap-si CHAIN POSITION CHAIN POSITION, tie-low INSTANCE_PATTERN PIN
    replacements = []
    with open(recipe) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    by_name = {instance.name: instance for instance in module.instances}
    for fields in lines:
        if not fields:
            continue
        if fields[0] == "swap-si" and len(fields) == 5:
            picked = []
            for chain_text, position_text in (fields[1:3], fields[3:5]):
                if not 0 <= int(chain_text) < len(chains):
                    raise Failure(f"edit {' '.join(fields)}: there is no chain {chain_text}")
                own = chains[int(chain_text)]["own_flops"]
                position = int(position_text)
                if not 1 <= position <= len(own):
                    raise Failure(f"edit {' '.join(fields)}: chain {chain_text} has {len(own)} flops here")
                picked.append(by_name[own[position - 1]])
            first, second = picked
            first_span, second_span = first.spans["SI"], second.spans["SI"]
            replacements.append((first_span, text[second_span[0]:second_span[1]]))
            replacements.append((second_span, text[first_span[0]:first_span[1]]))
            print(f"edit: SI of {shown(first.name)} and {shown(second.name)} exchanged")
        elif fields[0] == "tie-low" and len(fields) == 3:
            names = sorted(name for name in by_name if fnmatch.fnmatchcase(shown(name), fields[1]))
            if not names or fields[2] not in by_name[names[0]].spans:
                raise Failure(f"edit {' '.join(fields)}: no such instance pin")
            replacements.append((by_name[names[0]].spans[fields[2]], "1'b0"))
            print(f"edit: {fields[2]} of {shown(names[0])} tied low")
        else:
            raise Failure(f"edit line not understood: {' '.join(fields)}")
    for (start, end), new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def stubs(modules, library):
    # cells without pins (taps, fill) get empty modules
    lines = []
    for cell in sorted({instance.cell for module in modules for instance in module.instances}):
        if cell not in library:
            lines.append(f"module {cell} ();\nendmodule\n")
    return "".join(lines)


def command_trace(arguments):
    library = load_library(arguments.models)
    bank_chains = None
    levels = []
    if arguments.bank:
        _, bank_module = read_level(arguments.bank, library, "tpa_bank")
        library["tpa_bank"] = bank_module
        levels.append(bank_module)
    text, module = read_level(arguments.netlist, library, arguments.level)
    levels.append(module)
    if arguments.level == "tpa_bank" and arguments.bank:
        raise Failure("the partition is traced from its own netlist alone")

    report = {"level": arguments.level, "problems": [], "non_scan": []}
    if arguments.bank:
        bank_level = Level(bank_module, library)
        bank_chains, _ = trace_chains(bank_level, None)
        bank_cover = coverage(bank_level, bank_chains, {}, None)
        for chain in bank_chains:
            if chain["problem"]:
                report["problems"].append(f"tpa_bank chain {chain['chain']}: {chain['problem']}")
        if bank_cover["missing"] or bank_cover["shared"]:
            report["problems"].append(f"tpa_bank: {len(bank_cover['missing'])} scan flops on no chain, "
                                      f"{len(bank_cover['shared'])} on more than one")
        report["bank_chains"] = [{key: chain[key] for key in ("chain", "flops", "inverters", "parity")}
                                 for chain in bank_chains]

    level = Level(module, library)
    chains, used_banks = trace_chains(level, bank_chains)

    if arguments.edit:
        text = apply_edits(arguments.edit, text, module, chains)
        with open(arguments.edited, "w") as handle:
            handle.write(text)
        _, module = parse(arguments.edited)
        module = module[arguments.level]
        levels[-1] = module
        level = Level(module, library)
        chains, used_banks = trace_chains(level, bank_chains)

    cover = coverage(level, chains, used_banks, bank_chains)
    for chain in chains:
        if chain["problem"]:
            report["problems"].append(f"chain {chain['chain']}: {chain['problem']}")
    if cover["missing"]:
        listed = ", ".join(shown(name) for name in cover["missing"][:5])
        report["problems"].append(f"{len(cover['missing'])} scan flops or bank chains on no chain ({listed})")
    if cover["shared"]:
        listed = ", ".join(shown(name) for name in cover["shared"][:5])
        report["problems"].append(f"{len(cover['shared'])} scan flops on more than one chain ({listed})")
    if cover["held"] != cover["total"]:
        report["problems"].append(f"chains hold {cover['held']} flops, the design has {cover['total']}")
    report["non_scan"] = sorted(f"{instance.cell} {shown(instance.name)}" for instance in level.other_sequential)
    report["scan_flops"] = cover["total"]
    report["held"] = cover["held"]
    report["chains"] = [{key: chain[key] for key in ("chain", "flops", "inverters", "buffers", "parity",
                                                     "segments", "problem")}
                        | {"own_flops": len(chain["own_flops"])} for chain in chains]
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(arguments.stubs, "w") as handle:
        handle.write(stubs(levels, library))

    for chain in chains:
        inside = f" (own {len(chain['own_flops'])}, {' '.join(chain['segments'])})" if chain["segments"] else ""
        print(f"netlist chain {chain['chain']:2d}: {chain['flops']} flops{inside}, "
              f"{chain['inverters']} inverters, {chain['buffers']} buffers {chain['problem']}")
    print(f"netlist: {cover['held']} of {cover['total']} scan flops on chains")
    for name in report["non_scan"]:
        print(f"netlist: not a scan flop: {name}")
    for problem in report["problems"]:
        print(f"netlist problem: {problem}")


def command_compare(arguments):
    with open(arguments.report) as handle:
        report = json.load(handle)
    chains = report["chains"]
    inputs = []
    outputs = []
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "shift":
                inputs.append(int(fields[1], 16))
                outputs.append(int(fields[2], 16))
    cycles = len(inputs)
    if cycles < arguments.cycles:
        raise Failure(f"simulation log has {cycles} cycles, {arguments.cycles} were asked for")

    failed = 0
    for chain in chains:
        index = chain["chain"]
        stream_in = sum(((word >> index) & 1) << cycle for cycle, word in enumerate(inputs))
        stream_out = sum(((word >> index) & 1) << cycle for cycle, word in enumerate(outputs))
        matches = []
        for delay in range(0, cycles - arguments.window + 1):
            width = cycles - delay
            mask = (1 << width) - 1
            difference = ((stream_out >> delay) ^ stream_in) & mask
            if difference == 0:
                matches.append((delay, 0))
            elif difference == mask:
                matches.append((delay, 1))
        expected = chain["flops"]
        parity = "inverting" if chain["parity"] else "true"
        if len(matches) == 1:
            delay, seen = matches[0]
            seen_text = "inverting" if seen else "true"
            good = delay == expected and seen == chain["parity"] and not chain["problem"]
            detail = f"length {delay:5d} cycles, {seen_text:9s}"
        else:
            good = False
            detail = "no length found" if not matches else f"{len(matches)} lengths fit"
        failed += 0 if good else 1
        print(f"chain {index:2d}: netlist {expected:5d} flops {parity:9s}  simulation {detail}  "
              f"{'PASS' if good else 'FAIL'}")
    passed = len(chains) - failed
    if report["problems"]:
        failed += 1
        print(f"netlist check FAIL: {len(report['problems'])} problems")
    else:
        passed += 1
        print(f"netlist check PASS: {report['held']} of {report['scan_flops']} scan flops on "
              f"{len(chains)} chains")
    print(f"scan shift {report['level']}: {passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", required=True)
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--bank")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--edit")
    trace.add_argument("--edited")
    trace.add_argument("--report", required=True)
    trace.add_argument("--stubs", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--report", required=True)
    compare.add_argument("--log", required=True)
    compare.add_argument("--cycles", type=int, required=True)
    compare.add_argument("--window", type=int, default=512)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
            return 0
        return 1 if command_compare(arguments) else 0
    except Failure as error:
        print(f"scan shift cannot run: {error}")
        return 2
    except Exception as error:
        # a crash must not read as a failed chain
        print(f"scan shift cannot run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
