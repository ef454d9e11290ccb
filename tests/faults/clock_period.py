import re
import sys

source, target, clock, period = sys.argv[1:5]
text = open(source).read()
pattern = re.compile(rf"(create_clock -name {re.escape(clock)} -period )\S+")
changed, count = pattern.subn(rf"\g<1>{period}", text)
if count != 1:
    sys.exit(f"{source}: expected one create_clock for {clock}, found {count}")
open(target, "w").write(changed)
print(f"{target}: {clock} period set to {period}")
