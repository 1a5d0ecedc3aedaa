#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_cut.py   Cuts listed pins and registers from a netlist
# ---------------------------------------------------------------------------
"""usage: equiv_cut.py LIST IN.v OUT.v [--keep-pins] [--pins PINS.txt]"""

import re
import sys


# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------
def split_statements(text):
    """Split at the semicolons outside escaped names and comments."""
    parts = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == '\\':
            while index < length and not text[index].isspace():
                index += 1
            continue
        if text.startswith('//', index):
            index = text.find('\n', index)
            index = length if index < 0 else index
            continue
        if text.startswith('/*', index):
            index = text.find('*/', index)
            index = length if index < 0 else index + 2
            continue
        if char == ';':
            parts.append(text[start:index + 1])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


NAME = r'(?:\\\S+\s|[A-Za-z_$][\w$]*)'
INSTANCE = re.compile(r'^\s*(' + NAME + r')\s*(#\s*\(.*?\)\s*)?(' + NAME + r')\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def port_name(kind, register):
    return 'cut_%s_%s' % (kind, re.sub(r'\W', '_', register))


def parse_instance(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in ('module', 'assign', 'wire', 'input', 'output', 'reg'):
        return None
    pins = {pin: expr.strip() for pin, expr in CONNECTION.findall(match.group(4))}
    return {'cell': plain(match.group(1)), 'name': plain(match.group(3)), 'pins': pins}


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
def match_register(instance, registers):
    """Return (register, bit) for a flip-flop named after a listed register
    or driving a net of that name."""
    for name in (re.sub(r'\$\S*$', '', instance['name']), plain(instance['pins'].get('Q', ''))):
        if name in registers:
            return name, None
        bit = re.match(r'^(.*)\[(\d+)\]$', name)
        if bit and bit.group(1) in registers:
            return bit.group(1), int(bit.group(2))
    return None


def main(argv):
    keep_pins = '--keep-pins' in argv
    args = [arg for arg in argv if arg != '--keep-pins']
    pins_path = None
    if '--pins' in args:
        index = args.index('--pins')
        pins_path = args[index + 1] if index + 1 < len(args) else None
        del args[index:index + 2]
        if pins_path is None:
            sys.exit(__doc__)
    if len(args) != 3:
        sys.exit(__doc__)
    list_path, in_path, out_path = args

    text = open(in_path).read()
    statements = split_statements(text)
    instances = {parsed['name'] for parsed in map(parse_instance, statements) if parsed}

    # a line is a pin where its path less the last word names an instance
    pins = set()
    registers = set()
    for line in open(list_path):
        entry = line.split('#', 1)[0].strip()
        if not entry:
            continue
        if entry.rsplit('.', 1)[0] in instances:
            pins.add(entry)
        else:
            registers.add(entry)
    widths = {}
    for statement in statements:
        declared = re.match(r'^\s*wire\s+\[(\d+):0\]\s+(' + NAME + r')\s*;', statement)
        if declared:
            widths[plain(declared.group(2))] = int(declared.group(1)) + 1

    # A listed register goes, and its output net is driven from a new input
    # port of the register's width, so that both copies pair port by port.
    # A listed pin is left unconnected, unless the pins are kept.
    found_pins = set()
    data = {}
    kept = []
    for statement in statements:
        instance = parse_instance(statement)
        if instance is None:
            kept.append(statement)
            continue
        register = match_register(instance, registers)
        if register is not None:
            name, bit = register
            data.setdefault(name, {})[bit] = instance['pins']['Q']
            continue
        for pin in list(instance['pins']):
            path = instance['name'] + '.' + pin
            if path in pins:
                found_pins.add(path)
                if not keep_pins:
                    statement = re.sub(r'\.' + pin + r'\s*\(((?:\\\S+\s|[^()])*)\)', '.' + pin + '()', statement)
        kept.append(statement)

    missing = sorted((pins - found_pins) | (registers - set(data)))
    if missing:
        sys.exit('equiv_cut: not in %s: %s' % (in_path, ', '.join(missing)))

    # new ports and their connections
    ports = []
    lines = []
    for name in sorted(data):
        bits = data[name]
        if None in bits:
            if len(bits) != 1:
                sys.exit('equiv_cut: %s mixes whole and bitwise registers' % name)
            width = widths.get(name, 1)
        else:
            # only the bits that synthesis kept, which may leave gaps
            width = widths.get(name, max(bits) + 1)
            if max(bits) >= width:
                sys.exit('equiv_cut: %s has bits %s of %d' % (name, sorted(bits), width))
        q_port = port_name('q', name)
        vector = '' if width == 1 else '[%d:0] ' % (width - 1)
        ports.append(q_port)
        lines.append('  input %s%s;' % (vector, q_port))
        for bit in sorted(bits, key=lambda bit: -1 if bit is None else bit):
            index = '' if bit is None else '[%d]' % bit
            lines.append('  assign %s = %s%s;' % (bits[bit], q_port, index))

    # the header gains the ports, and the module ends with their connections
    out = ''.join(kept)
    header = re.search(r'module\s+' + NAME + r'\s*\(', out)
    end = out.rfind('endmodule')
    if header is None or end < 0:
        sys.exit('equiv_cut: no module in %s' % in_path)
    out = out[:end] + '\n'.join(lines) + '\n' + out[end:]
    out = out[:header.end()] + ''.join(port + ', ' for port in ports) + out[header.end():]
    open(out_path, 'w').write(out)
    if pins_path:
        open(pins_path, 'w').write(''.join(pin + '\n' for pin in sorted(found_pins)))
    print('equiv_cut: %s: %d registers, %d pins cut' % (out_path, len(data), 0 if keep_pins else len(found_pins)))


if __name__ == '__main__':
    main(sys.argv[1:])
