#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

CONFIG = "dca_config"
ADDRESS = "request_addr"
ADDRESS_BITS = 16
WORD_BITS = 64

# Register names are the RTL's own in capitals: the instance that holds the register, or else
# the stem of its address decode. Two decode stems are shorter than the names software uses.
ALIASES = {"control": "LEARN_CTRL", "table": "RING_TABLE"}


class RtlError(Exception):
    pass


# SOURCE
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(folder):
    modules = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith((".v", ".sv")):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if CONFIG not in modules:
        raise RtlError("module %s not found in %s" % (CONFIG, folder))
    return modules


def find(pattern, body, what):
    match = re.search(pattern, body, re.S)
    if match is None:
        raise RtlError("not found: " + what)
    return match


def width(body, signal):
    match = re.search(r"\b(?:input|output|wire|reg)\b(?:\s+(?:wire|reg))?\s*(?:\[(\d+):(\d+)\])?\s*\b%s\b"
                      % re.escape(signal), body)
    if match is None:
        raise RtlError("no declaration of " + signal)
    if match.group(1) is None:
        return 1
    return int(match.group(1)) - int(match.group(2)) + 1


def literal(token):
    match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", token)
    if match is None:
        return None
    base = {"h": 16, "b": 2, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    return parts


def instances(body):
    found = {}
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(((?:[^;])*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        found[match.group(2)] = (match.group(1), ports)
    return found


def scoped(body, instance):
    # The instance's name under the generate blocks that hold it, loops written as [*]
    match = re.search(r"\b%s\s*\(" % re.escape(instance), body)
    stack = []
    for block in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body[:match.start()]):
        if block.group(0).startswith("begin"):
            stack.append(block.group(1))
        elif stack:
            stack.pop()
    return ".".join(["%s[*]" % label for label in stack if label] + [instance])


# ADDRESS DECODE
# A decode is evaluated at every address, with Verilog's precedence.
def tokens(expression):
    return re.findall(r"\d+'[hbd][0-9a-fA-F_]+|\w+\[\d+:\d+\]|\w+\[\d+\]|\w+|==|!=|[&|^~()]", expression)


def evaluate(expression, address):
    stream = tokens(expression)
    position = [0]

    def peek():
        return stream[position[0]] if position[0] < len(stream) else None

    def take():
        position[0] += 1
        return stream[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise RtlError("unbalanced decode: " + expression)
            return value
        if token == "~":
            return 1 - primary()
        constant = literal(token)
        if constant is not None:
            return constant[1]
        field = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
        if field and field.group(1) == ADDRESS:
            high, low = int(field.group(2)), int(field.group(3))
            return (address >> low) & ((1 << (high - low + 1)) - 1)
        if token == ADDRESS:
            return address
        raise RtlError("decode term not understood: %s in %s" % (token, expression))

    def compare():
        value = primary()
        while peek() in ("==", "!="):
            operator = take()
            other = primary()
            value = int(value == other) if operator == "==" else int(value != other)
        return value

    def both():
        value = compare()
        while peek() == "&":
            take()
            value &= compare()
        return value

    def either():
        value = both()
        while peek() in ("|", "^"):
            operator = take()
            other = both()
            value = value | other if operator == "|" else value ^ other
        return value

    value = either()
    if peek() is not None:
        raise RtlError("decode not understood: " + expression)
    return value


def decodes(body):
    found = {}
    for stem, expression in re.findall(r"\bwire\s+(\w+)_hit\s*=\s*([^;]+);", body):
        addresses = [a for a in range(1 << ADDRESS_BITS) if evaluate(expression, a)]
        if not addresses:
            raise RtlError("decode %s_hit matches no address" % stem)
        found[stem] = addresses
    if not found:
        raise RtlError("no address decode (wire NAME_hit = ...) in " + CONFIG)
    return found


def ranges(addresses):
    spans, start = [], addresses[0]
    for previous, current in zip(addresses, addresses[1:] + [None]):
        if current != previous + 1:
            spans.append((start, previous))
            start = current
    return spans


# FIELDS
def concatenation(text, body, lookup=width):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        raise RtlError("not a concatenation: " + text)
    fields, position = [], 0
    parts = split_top(text[1:-1])
    sizes = []
    for part in parts:
        constant = literal(part)
        select = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", part)
        if constant is not None:
            sizes.append((constant[0], None, constant[1]))
        elif select:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            sizes.append((high - low + 1, part, None))
        elif re.fullmatch(r"\w+", part):
            sizes.append((lookup(body, part), part, None))
        else:
            raise RtlError("concatenation part not understood: " + part)
    position = sum(size for size, _, _ in sizes)
    for size, signal, value in sizes:
        position -= size
        if signal is not None:
            fields.append({"msb": position + size - 1, "lsb": position, "rtl": signal})
        elif value:
            raise RtlError("constant %d in %s" % (value, text))
    return fields, sum(size for size, _, _ in sizes)


def read_words(body):
    value = find(r"\bwire\s+\[63:0\]\s+register_value\s*=\s*(.*?);", body, "register_value").group(1)
    words = {}
    for stem, concat in re.findall(r"\{\s*64\s*\{\s*(\w+)_hit\s*\}\s*\}\s*&\s*(\{[^{}]*\})", value):
        fields, total = concatenation(concat, body)
        if total != WORD_BITS:
            raise RtlError("read word of %s is %d bits" % (stem, total))
        words[stem] = fields
    return words


def bits(field):
    if field["msb"] == field["lsb"]:
        return "%d" % field["msb"]
    return "%d:%d" % (field["msb"], field["lsb"])


def data_bits(select):
    match = find(r"request_data\[(\d+)(?::(\d+))?\]", select, "request_data bits in " + select)
    high = int(match.group(1))
    return high, int(match.group(2)) if match.group(2) else high


# HIERARCHY
def instance_path(modules, target):
    for name, body in modules.items():
        for instance, (master, _) in instances(body).items():
            if master == target:
                return instance_path(modules, name) + [(name, instance)]
    return []


def consumers(modules, module, signal, prefix, seen=None):
    # Instances in module that take the signal at an input, followed through ports that only
    # pass it on; the module itself is named where its own logic reads the signal.
    seen = seen if seen is not None else set()
    if (module, signal) in seen:
        return []
    seen.add((module, signal))
    body = modules[module]
    found = []
    children = instances(body)
    for instance, (master, ports) in sorted(children.items()):
        if master not in modules:
            continue
        for port, connection in ports.items():
            if re.search(r"\b%s\b" % re.escape(signal), connection) and \
                    re.search(r"\binput\b[^;,)]*\b%s\b" % re.escape(port), modules[master]):
                found += consumers(modules, master, port, prefix + [scoped(body, instance)], seen)
    stripped = body
    for match in re.finditer(r"\b\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\bu_\w+\s*\([^;]*\)\s*;", body, re.S):
        stripped = stripped.replace(match.group(0), "")
    stripped = re.sub(r"\b(?:input|output|inout)\b[^;,)]*", "", stripped)
    stripped = re.sub(r"\b(?:wire|reg)\b\s*(?:\[[^\]]*\])?\s*\w+\s*;", "", stripped)
    if re.search(r"\b%s\b" % re.escape(signal), stripped) and prefix:
        found.append(".".join(prefix))
    return sorted(set(found))


def parent_signal(modules, path, port):
    # The net in the parent module that a port of the last instance connects to
    parent, instance = path[-1]
    ports = instances(modules[parent])[instance][1]
    if port not in ports:
        raise RtlError("%s is not a port of %s" % (port, instance))
    return ports[port]


def copied_input(body, signal):
    # The input port that a signal copies, through registers that only delay it
    seen = set()
    while not re.search(r"\binput\b[^;,)]*\b%s\b" % re.escape(signal), body):
        if signal in seen:
            raise RtlError("%s is a loop of registers" % signal)
        seen.add(signal)
        loads = set(value.strip() for value in re.findall(r"\b%s\s*<=\s*([^;]+);" % re.escape(signal), body))
        if len(loads) != 1 or not re.fullmatch(r"\w+", next(iter(loads))):
            raise RtlError("%s is neither an input nor a register copy of one" % signal)
        signal = loads.pop()
    return signal


def follow_up(modules, path, port):
    # Readers of an output port, in the parent and upwards while it leaves through a port
    readers = []
    while path:
        parent, instance = path[-1]
        net = parent_signal(modules, path, port)
        prefix = [step for _, step in path[:-1]]
        readers += [r for r in consumers(modules, parent, net, prefix) if not r.endswith(instance)]
        if re.search(r"\boutput\b[^;,)]*\b%s\b" % re.escape(net), modules[parent]):
            port = net
            path = path[:-1]
        else:
            break
    return sorted(set(readers))


def driver_of(modules, path, port):
    # The instance that drives an input port of the last instance, searched upwards
    while path:
        parent, instance = path[-1]
        net = parent_signal(modules, path, port)
        prefix = [step for _, step in path[:-1]]
        for other, (master, ports) in instances(modules[parent]).items():
            if other == instance or master not in modules:
                continue
            for child_port, connection in ports.items():
                if connection == net and re.search(r"\boutput\b[^;,)]*\b%s\b" % re.escape(child_port),
                                                   modules[master]):
                    return prefix + [scoped(modules[parent], other)], master, child_port
        if re.search(r"\binput\b[^;,)]*\b%s\b" % re.escape(net), modules[parent]):
            port = net
            path = path[:-1]
        else:
            break
    raise RtlError("no driver found for " + port)


# RESET VALUES
def reset_block(body, what):
    # Every reset branch of the module, as a module can hold several registers with resets
    find(r"if\s*\(\s*rst\s*\)\s*begin(.*?)end", body, "reset branch of " + what)
    values = {}
    for branch in re.findall(r"if\s*\(\s*rst\s*\)\s*begin(.*?)end", body, re.S):
        for signal, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", branch):
            if values.get(signal, value.strip()) != value.strip():
                raise RtlError("%s has two reset values in %s" % (signal, what))
            values[signal] = value.strip()
    return values


def reset_number(text, what):
    constant = literal(text)
    if constant is None:
        raise RtlError("reset of %s is not a constant: %s" % (what, text))
    return constant[1]


# REGISTERS
def build(folder):
    modules = read_modules(folder)
    config = modules[CONFIG]
    path = instance_path(modules, CONFIG)
    if not path:
        raise RtlError("%s is instantiated nowhere" % CONFIG)
    config_path = ".".join(step for _, step in path)
    decode = decodes(config)
    words = read_words(config)
    children = instances(config)
    writes = {hit: stem for stem, hit in
              re.findall(r"\bwire\s+(\w+)_write\s*=\s*write_strobe\s*&\s*(\w+)_hit\s*;", config)}
    resets = reset_block(config, CONFIG)
    registers = []

    for stem, addresses in decode.items():
        spans = ranges(addresses)
        if len(spans) != 1:
            raise RtlError("decode %s_hit is not one address range" % stem)
        first, last = spans[0]

        if stem not in words:
            registers.append(table_entries(modules, path, config, stem, first, last))

        elif stem not in writes:
            # Read only: a write is answered and changes nothing
            fields, value, sources = [], 0, []
            for field in words[stem]:
                source, master, port = driver_of(modules, path, field["rtl"])
                value |= driven_reset(modules[master], port) << field["lsb"]
                sources.append("%s of %s" % (field["rtl"], ".".join(source)))
                fields.append(field)
            registers.append(register(stem, first, last, None, "RO", "0x%X" % value, fields,
                                      [], "reports " + ", ".join(sources)))

        elif re.search(r"else\s+if\s*\(\s*%s_write\s*\)" % stem, config):
            # Registers of dca_config itself, loaded from the request data
            branch = find(r"else\s+if\s*\(\s*%s_write\s*\)\s*begin(.*?)end" % stem, config, stem + " write")
            loads = dict(re.findall(r"(\w+)\s*<=\s*([^;]+);", branch.group(1)))
            fields, value, controls = [], 0, []
            for field in words[stem]:
                if field["rtl"] not in loads:
                    raise RtlError("%s is read at %s but never written" % (field["rtl"], stem))
                if data_bits(loads[field["rtl"]]) != (field["msb"], field["lsb"]):
                    raise RtlError("%s is written and read at different bits" % field["rtl"])
                if field["rtl"] not in resets:
                    raise RtlError("%s has no reset value" % field["rtl"])
                value |= reset_number(resets[field["rtl"]], field["rtl"]) << field["lsb"]
                controls += follow_up(modules, path, field["rtl"])
                fields.append(field)
            registers.append(register(stem, first, last, None, "RW", "0x%X" % value, fields,
                                      controls, "read by"))

        else:
            write_net = "%s_write" % stem
            holder = [name for name, (_, ports) in children.items() if ports.get("write") == write_net]
            clears = [name for name, (_, ports) in children.items()
                      if re.fullmatch(r"counter_clear\[\d+\]", ports.get("clear", ""))]
            if holder:
                registers.append(table_of_registers(modules, path, stem, first, last, words[stem],
                                                    children, holder[0]))
            elif clears:
                registers += counters(modules, path, config, stem, addresses, words[stem], children)
            else:
                raise RtlError("the write of %s loads nothing that was recognized" % stem)

    for entry in registers:
        entry["block"] = config_path
    return sorted(registers, key=lambda r: r["first"])


def register(stem, first, last, index, access, reset, fields, controls, role):
    name = ALIASES.get(stem, stem.upper())
    return {"stem": stem, "name": name, "first": first, "last": last, "index": index,
            "access": access, "reset": reset,
            "fields": [{"bits": bits(f), "msb": f["msb"], "lsb": f["lsb"], "rtl": f["rtl"]} for f in fields],
            "controls": sorted(set(controls)), "role": role}


def table_of_registers(modules, path, stem, first, last, word, children, holder):
    # An array of registers in a child instance: one entry an address, written and read by index
    master, ports = children[holder]
    body = modules[master]
    if len(word) != 1 or ports.get("read_value") != word[0]["rtl"]:
        raise RtlError("%s is not read back from %s" % (stem, holder))
    high, low = data_bits(ports["write_value"])
    if (high, low) != (word[0]["msb"], word[0]["lsb"]):
        raise RtlError("%s is written and read at different bits" % stem)
    index = find(r"request_addr\[(\d+):(\d+)\]", ports["write_core"], holder + " index")
    if int(index.group(2)) != 0 or (1 << (int(index.group(1)) + 1)) != last - first + 1:
        raise RtlError("%s index does not span its addresses" % holder)
    loop = find(r"for\s*\(\s*(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)", body, master + " entry loop")
    if int(loop.group(2)) != last - first + 1:
        raise RtlError("%s holds %s entries for %d addresses" % (master, loop.group(2), last - first + 1))
    reset_name = find(r"\bvalue\s*<=\s*(\w+)\s*;", body, master + " reset").group(1)
    reset_value = find(r"localparam\s*(?:\[\d+:\d+\])?\s*%s\s*=\s*(\w+)\s*;" % reset_name, body,
                       reset_name).group(1)
    if reset_value == loop.group(1):
        reset = "index"
    else:
        reset = "0x%X" % reset_number(reset_value, reset_name)
    outputs = [port for port in re.findall(r"\boutput\s+(?:wire|reg)?\s*(?:\[\d+:\d+\])?\s*(\w+)", body)
               if port != "read_value"]
    controls = []
    holder_path = path + [(CONFIG, holder)]
    for port in outputs:
        controls += follow_up(modules, holder_path, port)
    fields = [dict(word[0], rtl=holder + ".value")]
    return register(holder[2:], first, last, "index", "RW", reset, fields, controls,
                    "looked up by " + ", ".join(outputs))


def counters(modules, path, config, stem, addresses, word, children):
    # Event counters: the read selects one by the low address bits, a write clears it
    select = find(r"case\s*\(\s*request_addr\[(\d+):(\d+)\]\s*\)(.*?)endcase", config, stem + " read select")
    high, low = int(select.group(1)), int(select.group(2))
    arms = re.findall(r"(\d+'d\d+|default)\s*:\s*\w+\s*=\s*(\w+)\s*;", select.group(3))
    chosen = {}
    for label, signal in arms:
        chosen["default" if label == "default" else literal(label)[1]] = signal
    clear_index = dict(re.findall(r"assign\s+counter_clear\[(\w+)\]\s*=\s*%s_write\s*&\s*\(request_addr\[%d:%d\]\s*==\s*(\w+)\)"
                                  % (stem, high, low), config))
    clear_loop = re.search(r"for\s*\(\s*(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)", config)
    found = []
    for address in addresses:
        key = (address >> low) & ((1 << (high - low + 1)) - 1)
        signal = chosen.get(key, chosen.get("default"))
        owner = [name for name, (_, ports) in children.items() if ports.get("count") == signal]
        if len(owner) != 1:
            raise RtlError("count %s has %d owners" % (signal, len(owner)))
        master, ports = children[owner[0]]
        cleared = find(r"counter_clear\[(\d+)\]", ports.get("clear", ""), owner[0] + " clear").group(1)
        if not clear_index or not clear_loop or int(cleared) != key or key >= int(clear_loop.group(2)):
            raise RtlError("a write to 0x%04X does not clear %s" % (address, owner[0]))
        body = modules[master]
        reset = find(r"if\s*\(\s*rst\s*\|\s*clear\s*\)\s*begin\s*(\w+)\s*<=\s*([^;]+);", body, master + " reset")
        event = ports["step"]
        source = re.search(r"\b%s\s*<=\s*(\w+)\s*;" % re.escape(event), config)
        counted = source.group(1) if source else event
        origin, _, _ = driver_of(modules, path, counted)
        fields = [dict(word[0], rtl=owner[0] + "." + reset.group(1))]
        entry = register(owner[0][2:], address, address, None, "WC",
                         "0x%X" % reset_number(reset.group(2).strip(), owner[0]), fields, [],
                         "counts %s of %s" % (counted, ".".join(origin)))
        found.append(entry)
    return found


def driven_reset(body, port):
    # The value of an output at reset: a register with a constant reset, or a bit of one
    resets = reset_block(body, port)
    if port in resets and not re.search(r"\bassign\s+%s\b" % re.escape(port), body):
        return reset_number(resets[port], port) & 1
    match = find(r"assign\s+%s\s*=\s*(\w+)\[(\d+)\]\s*;" % re.escape(port), body, "assign of " + port)
    if match.group(1) not in resets:
        raise RtlError("%s has no reset value" % match.group(1))
    return (reset_number(resets[match.group(1)], match.group(1)) >> int(match.group(2))) & 1


def table_entries(modules, path, config, stem, first, last):
    # Entries in another block's memory, reached through a request and grant
    find(r"\bwire\s+(\w+)\s*=\s*start\s*&\s*%s_hit\s*;" % stem, config, stem + " start")
    find(r"\bif\s*\(\s*%s_read\s*\)\s*begin\s*reply_data\s*<=\s*(\w+)" % stem, config, stem + " read data")
    parent, instance = path[-1]
    ports = instances(modules[parent])[instance][1]
    request = ports["%s_request" % stem]
    owner = [name for name, (master, other) in instances(modules[parent]).items()
             if name != instance and other.get("%s_request" % stem) == request]
    if len(owner) != 1:
        raise RtlError("%s requests go to %d blocks" % (stem, len(owner)))
    master, owner_ports = instances(modules[parent])[owner[0]]
    body = modules[master]
    index = find(r"request_addr\[(\d+):(\d+)\]", owner_ports["%s_index" % stem], stem + " index")
    if int(index.group(2)) != 0 or (1 << (int(index.group(1)) + 1)) != last - first + 1:
        raise RtlError("%s index does not span its addresses" % stem)
    if not re.fullmatch(r"request_data", owner_ports["%s_wdata" % stem]):
        raise RtlError("%s is not written with the whole request word" % stem)
    stored = find(r"\bwire\s+\[63:0\]\s+(\w+)\s*=\s*(\{[^;]*\})\s*;", body, stem + " stored word")
    parts, total = concatenation(stored.group(2), body)
    if total != WORD_BITS:
        raise RtlError("%s stores %d bits" % (stem, total))
    fields = []
    for part in parts:
        select = re.fullmatch(r"%s_wdata\[(\d+)(?::(\d+))?\]" % stem, part["rtl"])
        if not select:
            raise RtlError("%s stores %s" % (stem, part["rtl"]))
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) else high
        if (high, low) != (part["msb"], part["lsb"]):
            raise RtlError("%s stores bits %d:%d at %d:%d" % (stem, high, low, part["msb"], part["lsb"]))
        fields.append(dict(part, rtl=owner[0] + "." + stored.group(1)))
    fill = find(r"\bwire\s+\[63:0\]\s+\w+\s*=\s*(\w+)\s*\?\s*(\d+'[hbd]\w+)\s*:\s*%s\s*;" % stored.group(1), body,
                stem + " fill")
    owner_path = path[:-1] + [(parent, owner[0])]
    filler, _, _ = driver_of(modules, owner_path, copied_input(body, fill.group(1)))
    reset = "0x%X (by %s)" % (reset_number(fill.group(2), "fill"), ".".join(filler))
    rams = re.findall(r"\b(\w+)\s+(u_\w+)\s*\(", body)
    banks = sorted(scoped(body, name) for master_name, name in rams if master_name in modules and "sram" in master_name)
    prefix = ".".join(step for _, step in owner_path)
    return register(stem, first, last, "index", "RW", reset, fields,
                    ["%s.%s" % (prefix, bank) for bank in banks], "entries of %s" % prefix)


# OUTPUT
def address_text(entry):
    if entry["first"] == entry["last"]:
        return "0x%04X" % entry["first"]
    return "0x%04X-0x%04X" % (entry["first"], entry["last"])


def write_outputs(registers, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "ring_map.json"), "w") as handle:
        json.dump({"registers": registers}, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(out, "ring_map.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["address", "name", "access", "reset", "fields", "controls"])
        for entry in registers:
            writer.writerow([address_text(entry), entry["name"], entry["access"], entry["reset"],
                             "; ".join("%s %s" % (f["bits"], f["rtl"]) for f in entry["fields"]),
                             "; ".join([entry["role"]] + entry["controls"])])


def write_table(registers, path):
    rows = [["address", "name", "access", "reset", "fields", "controls"]]
    for entry in registers:
        name = entry["name"] + ("[i]" if entry["index"] else "")
        rows.append([address_text(entry), "``%s``" % name, entry["access"], entry["reset"],
                     ", ".join("%s ``%s``" % (f["bits"], f["rtl"]) for f in entry["fields"]),
                     entry["role"] + "".join(" ``%s``" % c for c in entry["controls"])])
    with open(path, "w") as handle:
        handle.write("Register ring map\n=================\n\n")
        handle.write("Written by scripts/ring_map.py from the RTL. Entry ``i`` of an indexed register is at\n"
                     "the first address plus ``i``, and an index reset is the entry's own index.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in rows:
            handle.write("   * - %s\n" % row[0])
            for value in row[1:]:
                handle.write("     - %s\n" % value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        registers = build(arguments.rtl)
    except RtlError as error:
        sys.exit("ring_map.py: %s" % error)
    write_outputs(registers, arguments.out)
    write_table(registers, os.path.join(arguments.out, "ring_map.rst"))
    for entry in registers:
        print("%-14s %-12s %-3s %-18s %s" % (address_text(entry), entry["name"], entry["access"], entry["reset"],
                                            ", ".join("%s %s" % (f["bits"], f["rtl"]) for f in entry["fields"])))
    print("ring map: %d registers written to %s" % (len(registers), arguments.out))


if __name__ == "__main__":
    main()
