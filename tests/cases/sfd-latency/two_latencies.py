# Every frame of port B stamped one cycle later, which must print "the latency is not constant"
import re
import sys

source, target = sys.argv[1:3]


def later(match):
    capture = int(match.group(2)) + 1
    cycles = int(match.group(3)) + 1
    return f"{match.group(1)}capture={capture} cycles={cycles}"


text = open(source).read()
text = re.sub(r"^(frame port=B .*?)capture=(\d+) cycles=(-?\d+)", later, text, flags=re.M)
open(target, "w").write(text)
