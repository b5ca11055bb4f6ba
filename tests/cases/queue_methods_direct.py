#!/usr/bin/env python3
"""Bad input for the bench's time-zero check of arrays of queues: the
helpers' copy, change and write-back turned back into queue methods called
on the array's element, which Verilator 5.046 runs on a scratch queue when
the array's size is not a power of two."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(
    r"(?P<head>  function automatic void (?:list|stamp)_\w+\(ref (?:int|longint) (?P<array>\w+)\[CONTEXTS\]\[\$\][^\n]*\n)"
    r"    (?:int|longint) list\[\$\] = (?P=array)\[c\];\n"
    r"    (?P<call>[^\n]*)list\.(?P<method>\w+)\((?P<args>[^)]*)\)(?P<tail>[^\n]*)\n"
    r"    (?P=array)\[c\] = list;\n"
)
text, count = pattern.subn(
    lambda m: f"{m['head']}    {m['call']}{m['array']}[c].{m['method']}({m['args']}){m['tail']}\n", text)
if count != 5:
    sys.exit(f"queue_methods_direct: {count} helpers rewritten, 5 expected")
open(target, "w").write(text)
