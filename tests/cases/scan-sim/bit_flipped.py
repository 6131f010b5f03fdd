# The last bit out of chain 3 inverted, which must print "chain 3 (tdm_din[3] to tdm_dout[3]): 1 of"
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

# The last shift cycle is compared in every chain, whatever its length
last = max(number for number, line in enumerate(lines) if line.startswith("out "))
bits = list(lines[last])
bits[4 + 3] = {"0": "1", "1": "0"}[bits[4 + 3]]
lines[last] = "".join(bits)
open(target, "w").write("".join(lines))
