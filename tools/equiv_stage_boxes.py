#!/usr/bin/env python3
# Stages with the black boxes defined

import argparse
import gzip
import os
import re
import shutil
import sys

BOX = re.compile(r"(?:\(\*[^*]*\*\)\s*)*^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
DEFINITION = r"^\s*module\s+{}\b"


def fail(message):
    print(f"equiv_stage_boxes: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as target:
        target.write(text)


def main():
    parser = argparse.ArgumentParser(description="Copy the synthesis stages with the boxes appended")
    parser.add_argument("stages")
    parser.add_argument("boxes")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Check the inputs before anything is removed
    for name in ("hints.lec", "ladder.txt"):
        if not os.path.isfile(os.path.join(arguments.stages, name)):
            fail(f"no {name} in {arguments.stages}")
    try:
        boxes_text = read_text(arguments.boxes)
    except OSError as error:
        fail(str(error))
    boxes = [(match.group(1), match.group(0)) for match in BOX.finditer(boxes_text)]
    if not boxes:
        fail(f"no module in {arguments.boxes}")
    names = ", ".join(name for name, _ in boxes)
    print(f"equiv_stage_boxes: boxes {names} from {arguments.boxes}")

    # Copy the folder, then append to each netlist the boxes that it lacks
    # A stage file is read alone, so it must define every box that it
    # instantiates, as the designs get them from the boxes file.
    if os.path.exists(arguments.output):
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.stages, arguments.output)
    stage_files = 0
    appended = 0
    for folder, _, files in os.walk(arguments.output):
        for name in sorted(files):
            if not name.endswith((".v", ".v.gz")):
                continue
            path = os.path.join(folder, name)
            text = read_text(path)
            missing = [(box, body) for box, body in boxes
                       if not re.search(DEFINITION.format(re.escape(box)), text, re.M)]
            stage_files += 1
            if not missing:
                continue
            source = os.path.basename(arguments.boxes)
            text += "".join(f"\n// Box appended by tools/equiv_stage_boxes.py from {source}\n{body}\n"
                            for _, body in missing)
            write_text(path, text)
            appended += 1
    if not stage_files:
        fail(f"no stage netlist in {arguments.stages}")
    print(f"equiv_stage_boxes: {appended} of {stage_files} stage netlists given the boxes in {arguments.output}")


if __name__ == "__main__":
    main()
