# Frame 10 of port A stamped 5 cycles after its SFD, which must print "a latency of 5 cycles, above the limit of 4"
import re
import sys

source, target = sys.argv[1:3]


def late(match):
    sample = int(match.group(2))
    return f"{match.group(1)}sample={sample} capture={sample + 5} cycles=5"


text = open(source).read()
text = re.sub(r"^(frame port=A index=10 .*?)sample=(\d+) capture=\d+ cycles=\d+", late, text, count=1, flags=re.M)
open(target, "w").write(text)
