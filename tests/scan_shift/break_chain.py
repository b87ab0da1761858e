#!/usr/bin/env python3
# Usage: break_chain.py GOOD BAD [--cut] [--flops 1000,3000]   swaps the SCD nets of two scan flops, or ties one low
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--cut", action="store_true")
parser.add_argument("--flops", default="1000,3000")
args = parser.parse_args()
text = open(args.good).read()
scan_data = list(re.finditer(r"\.SCD\(([^()]*?)\s*\)", text))
first, second = (scan_data[int(i)] for i in args.flops.split(","))
if args.cut:
    edits = [(first, "1'b0")]
else:
    edits = [(first, second.group(1)), (second, first.group(1))]

for match, net in sorted(edits, key=lambda edit: -edit[0].start()):
    text = text[:match.start(1)] + net + " " + text[match.end(1):]
    print(f"SCD at offset {match.start()}: {match.group(1).strip()} -> {net}")
open(args.bad, "w").write(text)
