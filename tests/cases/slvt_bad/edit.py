#!/usr/bin/env python3
import re
import sys

count = 0


def swap(match):
    global count
    count += 1
    if count % 3:
        return match.group(0)
    return match.group(1) + "_ASAP7_75t_SL"


text = open(sys.argv[1]).read()
head, rest = text.split("\nCOMPONENTS ", 1)
body, tail = rest.split("\nEND COMPONENTS", 1)
body = re.sub(r"(- \S+ (?!FILLER|DECAP)\w+)_ASAP7_75t_[RL]\b", swap, body)
open(sys.argv[2], "w").write(head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail)
