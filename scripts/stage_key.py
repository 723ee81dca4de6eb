#!/usr/bin/env python3
# ---------------------------------------------------------------
# stage_key.py    Content key of one flow stage's inputs
# ---------------------------------------------------------------
"""Write a hash of a stage's inputs, and touch the key file only when it changes.

Each argument after the key file is a file, or FILE@SECTION for one ruled
section of a settings file ('head' is the part before the first section),
or =TEXT for a setting given as text, such as the thread count.
"""

import hashlib
import pathlib
import re
import sys

RULE = re.compile(r"^# -{20,}\s*$")


def sections(text):
    """Split a file with ruled titles into {title: text}."""
    found = {"head": []}
    current = "head"
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if RULE.match(line) and index + 2 < len(lines) and RULE.match(lines[index + 2]):
            current = lines[index + 1].lstrip("#").strip()
            found.setdefault(current, [])
            index += 3
            continue
        found[current].append(line)
        index += 1
    return {title: "\n".join(body) for title, body in found.items()}


def content(item):
    if item.startswith("="):
        return item[1:]
    path, _, section = item.partition("@")
    text = pathlib.Path(path).read_text()
    if not section:
        return text
    parts = sections(text)
    if section not in parts:
        raise SystemExit(f"stage_key: {path} has no section '{section}'")
    return parts[section]


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stage_key.py KEY_FILE INPUT...")
    key_file = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        try:
            text = content(item)
        except OSError as error:
            raise SystemExit(f"stage_key: cannot read {item}: {error}")
        digest.update(item.encode() + b"\0" + text.encode() + b"\0")
    key = digest.hexdigest() + "\n"
    if key_file.exists() and key_file.read_text() == key:
        return
    key_file.parent.mkdir(parents=True, exist_ok=True)
    key_file.write_text(key)
    print(f"stage_key: {key_file.stem} inputs changed")


if __name__ == "__main__":
    main()
