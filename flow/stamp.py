#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs has changed.

Make rules depend on the stamp, so that a stage reruns when what it reads changes, not when a
checkout or a copy gives the files new dates. An input written as config.mk:floorplan,placement
counts only the blocks of that file whose first line is one of those comments; blocks listed by
no stage (the kit, paths and views) count with synthesis, written as config.mk:synthesis,*.
"""

import hashlib
import sys
from pathlib import Path


STAGE_TITLES = ("synthesis", "floorplan", "scan", "placement", "clock tree and routing", "fill")


def blocks(text, titles):
    kept = []
    for block in text.split("\n\n"):
        first = block.strip().splitlines()[0] if block.strip() else ""
        title = first[2:].split(":")[0].strip() if first.startswith("# ") else ""
        staged = title in STAGE_TITLES
        if title in titles or (not staged and "*" in titles):
            kept.append(block)
    if not kept:
        sys.exit(f"stamp: no block titled {', '.join(titles)}")
    return "\n\n".join(kept).encode()


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        path, _, titles = name.partition(":")
        data = Path(path).read_bytes()
        if titles:
            data = blocks(data.decode(), titles.split(","))
        digest.update(name.encode())
        digest.update(data)
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
