#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


def groups(text, name):
    """(start, end) of every group NAME(...) { ... } in the text, braces matched."""
    found = []
    for match in re.finditer(r"\b" + name + r"\s*\([^)]*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.start(), index + 1))
                    break
        else:
            sys.exit(f"unbalanced braces after {name} at offset {match.start()}")
    return found


def without_power(text):
    kept = []
    position = 0
    for start, end in groups(text, "internal_power"):
        line_start = text.rfind("\n", 0, start) + 1
        line_end = end + 1 if text[end:end + 1] == "\n" else end
        if text[line_start:start].strip():
            line_start = start
        kept.append(text[position:line_start])
        position = line_end
    kept.append(text[position:])
    return "".join(kept)


def timing_groups(text):
    return [re.sub(r"\s+", " ", text[start:end]) for start, end in groups(text, "timing")]


def check(original, result):
    """Errors of a run-time copy against the kit's view."""
    errors = []
    left = len(groups(result, "internal_power"))
    if left:
        errors.append(f"{left} internal_power groups remain")
    if timing_groups(result) != timing_groups(original):
        errors.append("the timing groups differ from the kit's view")
    if "cell_leakage_power" in original and "cell_leakage_power" not in result:
        errors.append("the leakage was removed")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Run-time copy of the SRAM Liberty without its placeholder internal power.")
    parser.add_argument("output", type=Path, help="the copy to write, or with --check the file to judge")
    parser.add_argument("--source", type=Path, help="the kit's view (default: $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib)")
    parser.add_argument("--check", action="store_true", help="only judge an existing copy against the kit's view")
    arguments = parser.parse_args()

    source = arguments.source
    if source is None:
        platform = os.environ.get("PLATFORM_DIR")
        if not platform:
            sys.exit("set PLATFORM_DIR or give --source")
        source = Path(platform) / "lib" / "NLDM" / "fakeregfile_128x64.lib"
    original = source.read_text()

    if arguments.check:
        result = arguments.output.read_text()
    else:
        result = without_power(original)
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(result)

    errors = check(original, result)
    if errors:
        sys.exit(f"{arguments.output}: " + "; ".join(errors))
    print(f"{arguments.output}: {len(groups(original, 'internal_power'))} internal_power groups removed, "
          f"{len(timing_groups(result))} timing groups unchanged")


if __name__ == "__main__":
    main()
