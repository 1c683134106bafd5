# ------------------------------------------------------------------------------
# rst_tables.py
# Tables and generated regions of the documents
# ------------------------------------------------------------------------------

import re
import subprocess
import textwrap
from pathlib import Path


def table(headers, rows):
    """reStructuredText simple table; every cell of the first column must be non-empty."""
    cells = [[str(cell) for cell in headers]] + [[str(cell) for cell in row] for row in rows]
    for row in cells:
        if len(row) != len(headers) or not row[0]:
            raise ValueError(f"table row {row} does not fit the headers {headers}")
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78, break_long_words=False, break_on_hyphens=False)


def replace_region(path, name, body):
    """Replace the text between '.. begin NAME' and '.. end NAME' in a document."""
    path = Path(path)
    text = path.read_text()
    pattern = re.compile(rf"(^\.\. begin {re.escape(name)}\b[^\n]*\n)(.*?)(^\.\. end {re.escape(name)}\n)",
                         re.DOTALL | re.MULTILINE)
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise ValueError(f"{path}: {len(matches)} regions named {name}, expected one")
    text = pattern.sub(lambda match: match.group(1) + "\n" + body.strip("\n") + "\n\n" + match.group(3), text)
    path.write_text(text)


def commit():
    """Short hash of HEAD, marked when tracked files differ from it."""
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")
