#!/usr/bin/env python3
"""Copies the RTL into a folder in a form that Icarus reads: prepare_rtl.py OUT_DIR FILE..."""
import pathlib
import re
import sys

# Icarus does not parse the implication operator, so concurrent assertions are left out of the
# copy. The bench runs them under Verilator.
ASSERTION = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b", re.M)

ENUM = re.compile(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*(\w+)\s*;")


def strip_assertions(text):
    kept = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        index = match.end()
        depth = 0
        while text[index] != ";" or depth != 0:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        position = index + 1
    kept.append(text[position:])
    return "".join(kept)


# Icarus asks for a cast where both arms of a ?: are members of one enum
def cast_enum_choices(text):
    for members, type_name in ENUM.findall(text):
        names = [member.split("=")[0].strip() for member in members.split(",")]
        alternatives = "|".join(re.escape(name) for name in names if name)
        choice = re.compile(
            r"(<=|=)\s*([^;?]+?)\s*\?\s*(%s)\s*:\s*(%s)\s*;" % (alternatives, alternatives))
        text = choice.sub(lambda m: "%s %s'(%s ? %s : %s);" % (
            m.group(1), type_name, m.group(2), m.group(3), m.group(4)), text)
    return text


def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text = cast_enum_choices(strip_assertions(source.read_text()))
        (out_dir / source.name).write_text(text)


if __name__ == "__main__":
    main()
