#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description="RTL files that a top module reaches, one module per file.")
    parser.add_argument("top")
    parser.add_argument("folders", nargs="+", help="rtl folders, searched in order")
    arguments = parser.parse_args()

    files = {}
    for folder in arguments.folders:
        for path in sorted(pathlib.Path(folder).glob("*.sv")):
            files.setdefault(path.stem, path)
    if arguments.top not in files:
        sys.exit(f"rtl_files.py: no file for module {arguments.top}")

    reached = []
    waiting = [arguments.top]
    while waiting:
        module = waiting.pop()
        if module in reached:
            continue
        reached.append(module)
        text = COMMENT.sub(" ", files[module].read_text())
        for word in set(WORD.findall(text)):
            if word in files and word != module and word not in reached:
                waiting.append(word)
    print(" ".join(str(files[module]) for module in sorted(reached)))


if __name__ == "__main__":
    main()
