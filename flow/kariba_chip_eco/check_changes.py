#!/usr/bin/env python3
"""Compares the [frozen] except list of an ECO's sign-off configuration with the run's changes.

Usage: check_changes.py CONFIG.toml CHANGES.txt [--write]

CHANGES.txt holds one 'removed NAME', 'moved NAME', 'reclocked NAME' or 'added NAME' a line (eco/eco.mk, eco-changes). With
--write the configuration's except list is renewed from it instead.
"""

import re
import sys
import tomllib


def main(config_path, changes_path, write=False):
    with open(changes_path) as handle:
        changed = sorted({line.split(" ", 1)[1].strip() for line in handle if line.strip()})
    if write:
        with open(config_path) as handle:
            text = handle.read()
        listed = "".join(f'  "{name}",\n' for name in changed)
        text, count = re.subn(r"^except = \[\n.*?^\]\n", lambda _: f"except = [\n{listed}]\n", text,
                              flags=re.M | re.S)
        if count != 1:
            sys.exit(f"{config_path}: no except list of one name a line to renew")
        with open(config_path, "w") as handle:
            handle.write(text)
        print(f"{config_path}: except renewed with {len(changed)} names")
        return
    with open(config_path, "rb") as handle:
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
    missing = sorted(set(changed) - listed)
    extra = sorted(listed - set(changed))
    for name in missing[:20]:
        print(f"FAIL changed by the run, not in except: {name}")
    for name in extra[:20]:
        print(f"FAIL in except, not changed by the run: {name}")
    if missing or extra:
        sys.exit(f"FAIL {config_path}: {len(missing)} changes not listed, {len(extra)} listed names unchanged")
    print(f"PASS {config_path}: except names exactly the {len(changed)} instances that the run removed, moved or added")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--write"]):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], write=len(sys.argv) == 4)
