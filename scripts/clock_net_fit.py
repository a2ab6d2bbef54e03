#!/usr/bin/env python3
# Routed clock-net capacitance against the clock tree's own estimate (a probe,
# run record R23; it judges nothing).
#
#   scripts/clock_net_fit.py RESULTS_DIR
#
# RESULTS_DIR holds a routed base's 6_final.def and 6_final.spef. For every net
# driven by a tree buffer (ctree_*), the routed wire capacitance (the SPEF's
# total, scaled by 1.12 for the slow corner as the flow scales it) is divided
# by the wire part of flow/r2_0/clock_tree.tcl's estimate: a star of wires from
# the driver to each sink, shortened by a fifth, at 0.00019 pF/um. The ratios
# are printed by tree height (h1 drives the registers), with the median and
# largest routed load, wire and pins.
import re, sys, collections
if len(sys.argv) != 2:
    sys.exit('usage: clock_net_fit.py RESULTS_DIR')
d = sys.argv[1]
comps = {}; masters = {}
section = None
nets = {}
cur = None
with open(d + '/6_final.def') as f:
    for line in f:
        if line.startswith('COMPONENTS'): section = 'c'; continue
        if line.startswith('END COMPONENTS'): section = None; continue
        if line.startswith('NETS'): section = 'n'; continue
        if line.startswith('END NETS'): section = None; continue
        if section == 'c':
            m = re.match(r'\s*- (\S+) (\S+) .*\( (\d+) (\d+) \)', line)
            if m: comps[m.group(1)] = (int(m.group(3)), int(m.group(4))); masters[m.group(1)] = m.group(2)
        elif section == 'n':
            m = re.match(r'\s*- (\S+)', line)
            if m: cur = m.group(1); nets[cur] = []
            if cur and cur.startswith('ctree_'):
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                    nets[cur].append((inst, pin))
            if line.rstrip().endswith(';'): cur = None
caps = {}
with open(d + '/6_final.spef') as f:
    names = {}
    for line in f:
        if line.startswith('*') and re.match(r'\*\d+ ', line):
            k, v = line.split()[:2]; names[k] = v
        if line.startswith('*D_NET'):
            _, n, c = line.split()[:3]
            n = names.get(n, n)
            if n.startswith('ctree_'): caps[n] = float(c) * 1.12
pin_caps = {'sg13g2_buf_8': 0.0080, 'sg13g2_buf_16': 0.0159}
rows = []
for n, conns in nets.items():
    if n not in caps: continue
    drv = [i for i, p in conns if p == 'X' and i.startswith('ctree_')]
    if not drv: continue
    dx, dy = comps[drv[0]]
    length = 0; pins = 0.0; sinks = 0
    for i, p in conns:
        if i == drv[0] or i == 'PIN': continue
        if i not in comps: continue
        x, y = comps[i]
        length += abs(x - dx) + abs(y - dy)
        pins += pin_caps.get(masters[i], 0.003); sinks += 1
    est = pins + 0.8 * 0.00019 * length / 1000.0
    level = re.search(r'_h(\d+)_', n)
    kind = ('h' + level.group(1)) if level else ('gate' if '_gate_' in n else ('tap' if '_tap_' in n else 'other'))
    wire = 0.8 * 0.00019 * length / 1000.0
    rows.append((kind, wire, caps[n], masters[drv[0]], n, pins))
by = collections.defaultdict(list)
tot = collections.defaultdict(list)
for r in rows:
    if r[1] > 0: by[r[0]].append(r[2] / r[1])
    tot[r[0]].append(r[2] + r[5])
print('kind nets ratio of routed wire cap (SPEF, x1.12) to the star wire estimate: min median max; median routed total (wire+pins) pF')
for k in sorted(by):
    v = sorted(by[k]); t = sorted(tot[k]); print(k, len(v), '%.2f %.2f %.2f' % (v[0], v[len(v)//2], v[-1]), 'total %.3f max %.3f' % (t[len(t)//2], t[-1]))
if not rows:
    sys.exit('FAIL no tree net found with both a DEF and a SPEF entry')
allr = sorted(r[2] / r[1] for r in rows if r[1] > 0)
print('all', len(allr), '%.2f %.2f %.2f' % (allr[0], allr[len(allr)//2], allr[-1]))
