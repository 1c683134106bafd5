#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stamp.py
# Content digest of a stage's inputs
# ------------------------------------------------------------------------------

"""Write the sha256 of a stage's inputs to a stamp file.

The stamp is rewritten only when the digest changes, so make sees a new date
on it exactly when the content of an input or a setting has changed.

usage: stamp.py STAMP [--set NAME=VALUE ...] FILE ...
"""

import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2

    stamp = Path(argv[1])
    digest = hashlib.sha256()
    lines = []

    arguments = iter(argv[2:])
    for argument in arguments:
        if argument == "--set":
            setting = next(arguments, None)
            if setting is None or "=" not in setting:
                print(f"stamp.py: --set needs NAME=VALUE", file=sys.stderr)
                return 2
            digest.update(f"set {setting}\n".encode())
            lines.append(f"set  {setting}")
            continue

        path = Path(argument)
        if not path.is_file():
            print(f"stamp.py: missing input {path}", file=sys.stderr)
            return 1
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"file {path} {content}\n".encode())
        lines.append(f"{content}  {path}")

    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
