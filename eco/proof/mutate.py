#!/usr/bin/env python3
import argparse
import sys

# Each mutant is one register's lost reset. The reset assignment takes the register's next state
# outside reset, so that the register behaves as if rst_n were stuck at 1 in its own logic.
MUTANTS = {
    "first_line_q": (
        "      first_line_q <= 1'b1;\n",
        "      first_line_q <= take ? (line_last ? 1'b0 : first_line) : first_line_q;\n",
    ),
    "next_scaled_q": (
        "      next_scaled_q <= 1'b0;\n",
        "      next_scaled_q <= take ? after_scaled : next_scaled_q;\n",
    ),
}


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {old.strip()!r} occurs {count} times in {source}, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--module", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    text = replace_once(text, "module tulip_allocator (\n", f"module {arguments.module} (\n", arguments.source)
    old, new = MUTANTS[arguments.register]
    text = replace_once(text, old, new, arguments.source)

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
