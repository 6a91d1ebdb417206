#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_assertions.py  Copies of the RTL without its concurrent assertions
# -----------------------------------------------------------------------------
# Yosys's SystemVerilog front end (read_slang) stops at the RTL's concurrent
# assertions (implications with $past). The proofs judge the design as
# synthesis reads it, so every 'assert property (...);' statement, with its
# label, is replaced by blank lines and the line numbers are kept. The copy
# fails if a statement is left unclosed or if any 'property' word remains.
import re
import sys
from pathlib import Path


def strip(text: str, name: str) -> tuple[str, int]:
    pattern = re.compile(r'(\b\w+\s*:\s*)?\bassert\s+property\s*\(')
    out = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == '(':
                depth += 1
            elif text[index] == ')':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find(';', index)
        if depth != 0 or end < 0 or text[index + 1:end].strip():
            sys.exit(f'strip_assertions: unclosed assertion in {name} at offset {match.start()}')
        out.append(text[position:match.start()])
        out.append('\n' * text.count('\n', match.start(), end + 1))
        position = end + 1
        count += 1
    out.append(text[position:])
    result = ''.join(out)
    if re.search(r'\bproperty\b', result):
        sys.exit(f'strip_assertions: a property is left in {name}')
    return result, count


def main() -> None:
    if len(sys.argv) < 3:
        sys.exit('usage: strip_assertions.py OUT_DIR RTL_FILE...')
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        text = Path(name).read_text()
        result, count = strip(text, name)
        (out_dir / Path(name).name).write_text(result)
        print(f'strip_assertions: {name}: {count} assertions removed')


if __name__ == '__main__':
    main()
