# Variants of the case netlists

import re
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases"


def read(name):
    return (CASES / name).read_text()


def replace(text, old, new):
    # every edit must hit exactly one place, so that a changed case fails here and not in the check
    count = text.count(old)
    if count != 1:
        raise ValueError(f"{old!r} occurs {count} times in the case")
    return text.replace(old, new)


def indent(lines):
    return [f"  {line}" if line else "" for line in lines]


def find_line(rows, anchor):
    found = [index for index, line in enumerate(rows) if line.strip() == anchor]
    if len(found) != 1:
        raise ValueError(f"line {anchor!r} occurs {len(found)} times in the case")
    return found[0]


def insert_after(text, anchor, lines):
    rows = text.split("\n")
    position = find_line(rows, anchor) + 1
    return "\n".join(rows[:position] + indent(lines) + rows[position:])


def cut_from(text, anchor, lines):
    # drop the anchor line and everything after it up to endmodule, then add the lines
    rows = text.split("\n")
    return "\n".join(rows[:find_line(rows, anchor)] + indent(lines) + rows[find_line(rows, "endmodule"):])


def connect(text, instance, pin, net):
    # find the statement of the instance, escaped or not, and set or add the pin
    pattern = re.compile(rf"(?<![\w.])(\\?{re.escape(instance)}\s*\()(.*?)(\)\s*;)", re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise ValueError(f"instance {instance} occurs {len(matches)} times in the case")
    head, body, tail = matches[0]
    connection = re.compile(rf"\.{pin}\s*\([^()]*\)")
    if connection.search(body):
        changed = connection.sub(f".{pin}({net})", body)
    else:
        changed = f"{body.rstrip()}, .{pin}({net})"
    return text.replace(head + body + tail, head + changed + tail)


def write(folder, name, text):
    path = Path(folder) / name
    path.write_text(text)
    print(f"writing the case {path}")
    return path


def derive(folder, name, base, anchor, lines=(), pins=()):
    # add the lines after the anchor line of the base case, then set the pins (instance, pin, net)
    text = insert_after(read(base), anchor, lines)
    for instance, pin, net in pins:
        text = connect(text, instance, pin, net)
    return write(folder, name, text)


def used_spares(folder, *names):
    return write(folder, "used_spares.txt", "# spares connected by the ECO\n" + "".join(f"{name}\n" for name in names))
