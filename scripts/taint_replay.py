#!/usr/bin/env python3
"""Replay a model checker's trace of a taint model on the netlist itself.

Takes the netlist and map that scripts/taint_model.py read, and the trace
that the model checker wrote for its model (write_cex -n: register start
values, then each cycle's inputs, the netlist's inputs first and the free
register start values after them). Simulates the netlist with the same
taint rules (scripts/taint_model.py), and prints for each cycle the reset, the tainted registers and
the tainted outputs. Exit 0 when the last cycle has a tainted output, as
the trace claims; 1 when it has none, or on a malformed input.

Usage: taint_replay.py IN.aag IN.map TRACE --taint NAME [--taint NAME]
       --reset NAME [--cut PREFIX ...] [--show OUTPUT ...]
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from taint_model import find_muxes  # noqa: E402


def fail(message):
    sys.stderr.write('taint_replay: FAIL %s\n' % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('aag')
    parser.add_argument('map')
    parser.add_argument('trace')
    parser.add_argument('--taint', action='append', required=True)
    parser.add_argument('--reset', required=True)
    parser.add_argument('--cut', action='append', default=[],
                        help='a register name prefix that the model left free in every cycle')
    parser.add_argument('--show', action='append', default=[],
                        help='an output whose value to print in each cycle')
    args = parser.parse_args()

    text = open(args.aag).read().split('\n')
    _, n_in, n_reg, n_out, n_and = map(int, text[0].split()[1:6])
    pos = 1
    ins = [int(text[pos + k]) for k in range(n_in)]
    pos += n_in
    regs = [tuple(map(int, text[pos + k].split()[:2])) for k in range(n_reg)]
    pos += n_reg
    outs = [int(text[pos + k]) for k in range(n_out)]
    pos += n_out
    gates = [tuple(map(int, text[pos + k].split())) for k in range(n_and)]

    in_names, out_names, reg_names = {}, {}, defaultdict(list)
    for line in open(args.map):
        fields = line.split()
        if len(fields) < 4:
            continue
        name = '%s[%s]' % (fields[3], fields[2])
        if fields[0] == 'input':
            in_names[int(fields[1])] = (fields[3], name)
        elif fields[0] == 'output':
            out_names[int(fields[1])] = name
        elif fields[0] == 'latch':
            reg_names[int(fields[1])].append(name)

    cycles = defaultdict(dict)
    for line in open(args.trace):
        match = re.match(r'pi(\d+)@(\d+)=([01])$', line.strip())
        if match:
            cycles[int(match.group(2))][int(match.group(1))] = int(match.group(3))
        elif line.strip() and not line.startswith('#') and not re.match(r'lo\d+@0=[01]$', line.strip()):
            fail('unparsed trace line: %s' % line.strip())
    if not cycles:
        fail('the trace has no inputs')
    frames = max(cycles) + 1

    tainted = {k for k in range(n_in) if in_names.get(k, ('',))[0] in args.taint}
    resets = [k for k in range(n_in) if in_names.get(k, ('',))[0] == args.reset]
    if not tainted or len(resets) != 1:
        fail('no input named %s, or no single reset input %s' % (args.taint, args.reset))

    muxes = find_muxes(gates)
    cut = {k for k in range(n_reg)
           if any(name.split('[')[0].startswith(prefix) for name in reg_names.get(k, []) for prefix in args.cut)}
    reg_value = [cycles[0].get(n_in + k, 0) for k in range(n_reg)]
    reg_taint = [0] * n_reg
    last_ports = []
    for frame in range(frames):
        value, taint = {0: 0}, {0: 0}
        for k, lit in enumerate(ins):
            value[lit >> 1] = cycles[frame].get(k, 0)
            taint[lit >> 1] = 1 if k in tainted else 0
        if frame == 0:
            value[ins[resets[0]] >> 1] = 1
        for k, (lit, _) in enumerate(regs):
            value[lit >> 1] = cycles[frame].get(n_in + k, 0) if k in cut else reg_value[k]
            taint[lit >> 1] = reg_taint[k]

        def val(lit):
            return value[lit >> 1] ^ (lit & 1)

        for lit, a, b in gates:
            value[lit >> 1] = val(a) & val(b)
            ta, tb = taint[a >> 1], taint[b >> 1]
            mux_of = muxes.get(lit >> 1)
            if mux_of:
                sel, one, zero = mux_of
                ts, t1, t0 = taint[sel >> 1], taint[one >> 1], taint[zero >> 1]
                differ = t1 | t0 | (val(one) ^ val(zero))
                taint[lit >> 1] = (ts & differ) | (t1 if val(sel) else t0)
            else:
                taint[lit >> 1] = (ta & tb) | (ta & val(b)) | (tb & val(a))
        ports = [out_names.get(k, 'output %d' % k) for k, lit in enumerate(outs) if taint[lit >> 1]]
        held = sorted(reg_names[k][0] if reg_names[k] else 'register %d' % k
                      for k in range(n_reg) if reg_taint[k])
        print('cycle %d: reset %d, %d tainted registers, %d tainted outputs'
              % (frame, val(ins[resets[0]]), len(held), len(ports)))
        if held:
            print('  registers: ' + ' '.join(held[:40]) + (' ...' if len(held) > 40 else ''))
        if ports:
            print('  outputs: ' + ' '.join(ports[:40]) + (' ...' if len(ports) > 40 else ''))
        for name in args.show:
            bits = sorted((int(out_names[k].split('[')[1][:-1]), val(lit)) for k, lit in enumerate(outs)
                          if out_names.get(k, '').split('[')[0] == name)
            print('  %s = %s' % (name, ''.join(str(v) for _, v in reversed(bits)) or 'not an output'))
        reg_value = [val(n) for _, n in regs]
        reg_taint = [taint[n >> 1] for _, n in regs]
        last_ports = ports
    if not last_ports:
        print('taint_replay: the trace ends with no tainted output')
        sys.exit(1)
    sys.exit(0)


if __name__ == '__main__':
    main()
