#!/usr/bin/env python3
"""usage: peak_memory.py PID OUTPUT [LABEL]"""

# wall time and peak resident memory, summed over the process tree, of a running
# process, sampled every two seconds until it ends
import os
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as stat:
                text = stat.read()
        except OSError:
            continue
        # the command name may hold spaces; the fields after it are fixed
        fields = text[text.rfind(')') + 2:].split()
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_resident(root):
    parents = children_map()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f'/proc/{pid}/statm') as statm:
                total += int(statm.read().split()[1]) * os.sysconf('SC_PAGE_SIZE')
        except OSError:
            continue
    return total


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    root = int(sys.argv[1])
    output = sys.argv[2]
    label = sys.argv[3] if len(sys.argv) == 4 else str(root)
    if not os.path.exists(f'/proc/{root}'):
        sys.exit(f'peak_memory: FAIL process {root} is not running')
    start = time.time()
    peak = 0
    while os.path.exists(f'/proc/{root}'):
        peak = max(peak, tree_resident(root))
        time.sleep(2)
    minutes = (time.time() - start) / 60
    with open(output, 'w') as file:
        file.write(f'{label} {minutes:.1f} min, peak {peak / 2**30:.1f} GiB\n')


if __name__ == '__main__':
    main()
