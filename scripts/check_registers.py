import argparse
import ast
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_registers import SOURCE, MapError, load  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LITERAL = re.compile(r"^(\d+)'([dhb])([0-9A-Fa-f_]+)$")
CASE_ITEM = re.compile(r"^(\d+'h[0-9A-Fa-f]+)\s*:\s*([\w.]+)\s*(\[(\d+):(\d+)\])?\s*(<=|=)\s*([^;]+?)\s*;$")
SLICE = re.compile(r"^(\w+)(\[(\d+):(\d+)\])?$")


class Unparsed(Exception):
    pass


def literal(text):
    match = LITERAL.match(text.strip())
    if not match:
        raise Unparsed("not a sized literal: %s" % text)
    base = {"d": 10, "h": 16, "b": 2}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise Unparsed(str(error))
    return re.sub(r"//[^\n]*", "", text)


def block(text, start, end, label):
    match = re.search(start + r"(.*?)" + end, text, re.S)
    if not match:
        raise Unparsed("no %s" % label)
    return match.group(1)


def declared_width(text, name):
    match = re.search(r"\blogic\s*(\[(\d+):(\d+)\])?\s*%s\s*;" % re.escape(name), text)
    if not match:
        raise Unparsed("no declaration of %s" % name)
    return int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1


def struct_fields(pkg):
    body = block(pkg, r"typedef\s+struct\s+packed\s*\{", r"\}\s*cfg_t\s*;", "cfg_t")
    fields = {}
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;$", line)
        if not match:
            raise Unparsed("cfg_t: %s" % line)
        fields[match.group(4)] = int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1
    return fields


def shadow_reset(node):
    body = block(node, r"localparam\s+cfg_t\s+SHADOW_RESET\s*=\s*'\{", r"\}\s*;", "SHADOW_RESET")
    resets = {}
    for item in body.split(","):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"^(\w+)\s*:\s*(\S+)$", item)
        if not match:
            raise Unparsed("SHADOW_RESET: %s" % item)
        resets[match.group(1)] = literal(match.group(2))
    return resets


def case_items(body, label):
    items = {}
    for line in body.splitlines():
        line = line.strip()
        if not line or line == "default: ;":
            continue
        match = CASE_ITEM.match(line)
        if not match:
            raise Unparsed("%s: %s" % (label, line))
        width, address = literal(match.group(1))
        if address in items:
            raise Unparsed("%s: address 0x%02X decoded twice" % (label, address))
        items[address] = match
    return items


def decoders(node):
    cases = re.findall(r"case\s*\(address\)(.*?)endcase", node, re.S)
    if len(cases) != 2:
        raise Unparsed("expected the write and the read decoder, found %d case statements on address" % len(cases))
    writes = {}
    for address, match in case_items(cases[0], "write decoder").items():
        target, low_slice, operator, value = match.group(2), match.group(3), match.group(6), match.group(7)
        data = SLICE.match(value)
        if operator != "<=" or low_slice or not data or data.group(1) != "write_data":
            raise Unparsed("write decoder: %s" % match.group(0))
        width = int(data.group(3)) - int(data.group(4)) + 1 if data.group(2) else 32
        if data.group(2) and int(data.group(4)) != 0:
            raise Unparsed("write decoder: %s does not start at bit 0" % match.group(0))
        writes[address] = (target, width)
    reads = {}
    for address, match in case_items(cases[1], "read decoder").items():
        target, operator, value = match.group(2), match.group(6), match.group(7)
        if operator != "=" or target != "read_word":
            raise Unparsed("read decoder: %s" % match.group(0))
        if match.group(3):
            if int(match.group(5)) != 0:
                raise Unparsed("read decoder: %s does not start at bit 0" % match.group(0))
            width = int(match.group(4)) + 1
        else:
            width = 32
        reads[address] = (value, width)
    return writes, reads


def model_registers(path):
    try:
        with open(path, encoding="utf-8") as handle:
            tree = ast.parse(handle.read(), path)
    except (OSError, SyntaxError) as error:
        raise Unparsed(str(error))
    found = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("REGISTERS", "EGO_DIST"):
                found[node.targets[0].id] = ast.literal_eval(node.value)
    if set(found) != {"REGISTERS", "EGO_DIST"}:
        raise Unparsed("%s: no REGISTERS or EGO_DIST" % path)
    return found["REGISTERS"], found["EGO_DIST"]


def check(source, pkg_path, node_path, model_path):
    pkg = read(pkg_path)
    node = read(node_path)
    fields = struct_fields(pkg)
    resets = shadow_reset(node)
    writes, reads = decoders(node)
    misses = []

    def expect(condition, text):
        if not condition:
            misses.append(text)

    match = re.search(r"localparam\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*([^;]+);", node)
    if not match:
        raise Unparsed("no ID_VALUE")
    constants = {"ID_VALUE": literal(match.group(1))}
    match = re.search(r"if\s*\(rst\)\s*begin\s*shadow\s*<=\s*SHADOW_RESET\s*;\s*ego_shadow\s*<=\s*([^;]+);", node)
    if not match:
        raise Unparsed("no reset of ego_shadow")
    ego_reset = literal(match.group(1))

    registers = {register["address"]: register for register in source["register"]}
    for address in sorted(set(reads) - set(registers)):
        misses.append("address 0x%02X is read in the RTL and missing from the source" % address)
    for address in sorted(set(writes) - set(registers)):
        misses.append("address 0x%02X is written in the RTL and missing from the source" % address)

    shadow_names = set()
    for address, register in sorted(registers.items()):
        name = register["name"]
        rtl = register["rtl"]
        width = register["width"]
        label = "%s (0x%02X)" % (name, address)

        if address not in reads:
            misses.append("%s is not decoded for read" % label)
        else:
            value, read_width = reads[address]
            expect(value == rtl, "%s reads %s, the source names %s" % (label, value, rtl))
            expect(read_width == width, "%s reads %d bits, the source has %d" % (label, read_width, width))

        if register["access"] == "RW":
            if address not in writes:
                misses.append("%s is RW and not decoded for write" % label)
            else:
                target, write_width = writes[address]
                expect(target == rtl, "%s writes %s, the source names %s" % (label, target, rtl))
                expect(write_width == width, "%s writes %d bits, the source has %d" % (label, write_width, width))
        else:
            expect(address not in writes, "%s is RO and decoded for write" % label)

        if rtl.startswith("shadow."):
            field = rtl.split(".", 1)[1]
            shadow_names.add(field)
            expect(fields.get(field) == width, "%s: cfg_t field %s has %s bits, the source %d" % (label, field, fields.get(field), width))
            if field in resets:
                reset_width, reset = resets[field]
                expect(reset_width == width, "%s: SHADOW_RESET gives %s %d bits" % (label, field, reset_width))
                expect(reset == register.get("reset"), "%s: SHADOW_RESET gives %d, the source %s" % (label, reset, register.get("reset")))
            else:
                misses.append("%s: SHADOW_RESET has no %s" % (label, field))
        elif rtl == "ego_shadow":
            expect(declared_width(node, "ego_shadow") == width, "%s: ego_shadow is not %d bits" % (label, width))
            expect(ego_reset == (width, register.get("reset")), "%s: ego_shadow resets to %d'd%d" % ((label,) + ego_reset))
        elif rtl in constants:
            expect(register["access"] == "RO", "%s: a constant is RW in the source" % label)
            expect(constants[rtl] == (width, register.get("reset")), "%s: %s is %d'h%X" % ((label, rtl) + constants[rtl]))
        elif register.get("field"):
            expect(declared_width(node, rtl) == width, "%s: %s is not %d bits" % (label, rtl, width))
            assigned = dict(re.findall(r"assign\s+%s\[(\d+)\]\s*=\s*([^;]+?)\s*;" % re.escape(rtl), node))
            bits = {field["bit"]: field for field in register["field"]}
            expect(sorted(int(bit) for bit in assigned) == sorted(bits),
                   "%s: the RTL assigns bits %s, the source lists %s" % (label, sorted(int(bit) for bit in assigned), sorted(bits)))
            for bit, field in bits.items():
                expect(assigned.get(str(bit)) == field["rtl"],
                       "%s bit %d: the RTL assigns %s, the source names %s" % (label, bit, assigned.get(str(bit)), field["rtl"]))
        else:
            misses.append("%s: the source names %s, which the check does not know" % (label, rtl))

    for field in sorted(set(fields) - shadow_names):
        misses.append("cfg_t field %s has no register in the source" % field)
    for field in sorted(set(resets) - set(fields)):
        misses.append("SHADOW_RESET sets %s, which cfg_t lacks" % field)

    model, ego_address = model_registers(model_path)
    shadows = {address: register for address, register in registers.items() if register["rtl"].startswith("shadow.")}
    expect(sorted(model) == sorted(shadows), "the model's REGISTERS cover %s, the source's shadow set %s" % (
        ["0x%02X" % address for address in sorted(model)], ["0x%02X" % address for address in sorted(shadows)]))
    for address, (name, width, reset) in sorted(model.items()):
        register = registers.get(address)
        if register:
            expect((name, width, reset) == (register["name"], register["width"], register.get("reset")),
                   "the model has 0x%02X as %s, %d bits, reset %d" % (address, name, width, reset))
    ego = [register for register in registers.values() if register["rtl"] == "ego_shadow"]
    expect(len(ego) == 1 and ego[0]["address"] == ego_address, "the model's EGO_DIST is 0x%02X" % ego_address)

    return misses, len(registers), len(writes)


def main():
    parser = argparse.ArgumentParser(description="hold the ring node's decoders, the shadow set and the model to the register source")
    parser.add_argument("--source", default=SOURCE)
    parser.add_argument("--pkg", default=os.path.join(ROOT, "rtl", "norfork_pkg.sv"))
    parser.add_argument("--node", default=os.path.join(ROOT, "rtl", "norfork_ring_node.sv"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "norfork_model.py"))
    options = parser.parse_args()

    try:
        source = load(options.source)
        misses, registers, writable = check(source, options.pkg, options.node, options.model)
    except (MapError, Unparsed) as error:
        print("check_registers: cannot check: %s" % error)
        return 2
    for miss in misses:
        print("check_registers: %s" % miss)
    if misses:
        print("check_registers: FAIL, %d disagreements" % len(misses))
        return 1
    print("check_registers: PASS, %d registers (%d writable) agree with %s, %s and %s" % (
        registers, writable, os.path.relpath(options.node), os.path.relpath(options.pkg), os.path.relpath(options.model)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
