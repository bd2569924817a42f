#!/usr/bin/env python3
"""Copy of a Liberty view with one constraint moved

Usage: spoil_liberty.py LIBERTY PIN RELATED TIMING_TYPE QUANTITY SHIFT_NS OUTPUT
"""
import re
import sys

if len(sys.argv) != 8:
    sys.exit(__doc__)
source, pin, related, timing_type, quantity, shift, output = sys.argv[1:]
with open(source) as liberty:
    text = liberty.read()

# Find the arc and shift its scalar value
start = text.index(f'pin("{pin}")')
pattern = (r'(related_pin : "%s";\s*timing_type : %s;(?:(?!timing\(\)).)*?%s\(scalar\)\s*\{\s*values\(")([-\d.]+)'
           % (re.escape(related), timing_type, quantity))
match = re.compile(pattern, re.S).search(text, start)
next_pin = text.find("\n    pin(", start + 1)
if not match or 0 <= next_pin < match.start():
    sys.exit(f"no {timing_type} {quantity} of {pin} against {related}")
value = float(match.group(2)) + float(shift)
text = text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):]
with open(output, "w") as spoiled:
    spoiled.write(text)
print(f"{pin} {timing_type} {quantity} against {related}: {match.group(2)} -> {value:.5f} in {output}")
