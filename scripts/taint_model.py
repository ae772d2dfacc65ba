#!/usr/bin/env python3
"""Gate-level taint model of a netlist for a non-interference proof.

Reads an ASCII AIGER netlist and its symbol map, as Yosys writes them with
'write_aiger -ascii -map', and writes a binary AIGER model with one output
that is 1 when a taint reaches any output of the netlist:

- the inputs named by --taint carry a taint in every cycle; every other
  input is clean;
- each AND gate gets the precise taint function: its output is tainted
  when the tainted inputs can change it under the clean values, that is
  (ta & tb) | (ta & b) | (tb & a);
- each two-input multiplexer, three AND gates as Yosys maps it, gets the
  precise taint function of the whole multiplexer, so that a tainted select
  between two equal clean data leaves the output clean (the gate-by-gate
  rule would taint it, and a proof would then fail on such paths);
- each register gets a taint register that starts clean;
- each register starts from a free value (one new input each), so that
  the proof holds for every power-up state (Yosys already gives each
  register without a reset value a start-value input, behind a register
  that marks the first cycle; that register is freed too, which leaves
  every start value free);
- the input named by --reset is forced to 1 in the first cycle, so that
  every trace starts with one reset cycle;
- the registers named by --cut take a free value in every cycle, in place
  of their next state, while their taint registers still follow it. Each
  trace of the design is then a trace of the model with the same taints,
  so the model still over-approximates, with less state for the model
  checker to search.

An output that is never tainted, in any cycle of any trace, has the same
value in every pair of runs that differ only in the tainted inputs
(shadow logic of this kind over-approximates the flow at each gate, by
induction over the gates in order and over the cycles). A model checker
then proves the model's output constant 0.

Usage: taint_model.py IN.aag IN.map OUT.aig --taint NAME [--taint NAME]
       --reset NAME
Exit 0 when the model is written; 1 on a malformed input.
"""

import argparse
import sys


def fail(message):
    sys.stderr.write('taint_model: FAIL %s\n' % message)
    sys.exit(1)


def read_aag(path):
    text = open(path).read().split('\n')
    head = text[0].split()
    if len(head) < 6 or head[0] != 'aag':
        fail('%s is not an ASCII AIGER file' % path)
    _, inputs, latches, outputs, ands = map(int, head[1:6])
    if len(head) > 6 and any(int(x) for x in head[6:]):
        fail('%s has bad-state, constraint or fairness sections' % path)
    pos = 1
    ins = [int(text[pos + k]) for k in range(inputs)]
    pos += inputs
    regs = []
    for k in range(latches):
        fields = text[pos + k].split()
        if len(fields) > 2 and int(fields[2]) != 0:
            fail('%s: register %d does not start at 0' % (path, k))
        regs.append((int(fields[0]), int(fields[1])))
    pos += latches
    outs = [int(text[pos + k]) for k in range(outputs)]
    pos += outputs
    gates = [tuple(map(int, text[pos + k].split())) for k in range(ands)]
    for gate in gates:
        if len(gate) != 3:
            fail('%s: malformed AND line %s' % (path, gate))
    return ins, regs, outs, gates


def read_map(path, registers=None):
    inputs = {}
    outputs = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'latch' and registers is not None:
            registers.setdefault(int(fields[1]), []).append(fields[3])
        if fields[0] == 'input':
            inputs[int(fields[1])] = fields[3]
        elif fields[0] == 'init':
            # an input that gives a register its start value
            inputs[int(fields[1])] = '(start of %s)' % fields[3]
        elif fields[0] == 'output':
            outputs[int(fields[1])] = fields[3]
        elif fields[0] not in ('latch', 'ninitff', 'wire'):
            fail('%s: unknown map line %s' % (path, line.strip()))
    return inputs, outputs


class Aig:
    """An AIG under construction, with structural hashing."""

    def __init__(self, first_and):
        self.next_var = first_and
        self.gates = []
        self.table = {}

    def land(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        key = (a, b) if a > b else (b, a)
        lit = self.table.get(key)
        if lit is None:
            lit = 2 * self.next_var
            self.next_var += 1
            self.gates.append((lit,) + key)
            self.table[key] = lit
        return lit

    def lor(self, a, b):
        return self.land(a ^ 1, b ^ 1) ^ 1

    def lxor(self, a, b):
        return self.lor(self.land(a, b ^ 1), self.land(a ^ 1, b))


def find_muxes(gates):
    """Gates that form a two-input multiplexer with the two gates below
    them, as Yosys maps one: g = AND(!x, !y) with x = AND(s, d1) and
    y = AND(!s, d0), so that !g = s ? d1 : d0. Returns, for each such g,
    the literals (s, d1, d0)."""
    fanin = {lit >> 1: (a, b) for lit, a, b in gates}
    found = {}
    for lit, a, b in gates:
        if not (a & 1 and b & 1):
            continue
        x, y = fanin.get(a >> 1), fanin.get(b >> 1)
        if x is None or y is None:
            continue
        for p, q in ((x, y), (y, x)):
            for s_lit, d1 in ((p[0], p[1]), (p[1], p[0])):
                for r, d0 in ((q[0], q[1]), (q[1], q[0])):
                    if r == s_lit ^ 1 and (lit >> 1) not in found:
                        found[lit >> 1] = (s_lit, d1, d0)
    return found


def encode(number):
    out = bytearray()
    while number & ~0x7f:
        out.append((number & 0x7f) | 0x80)
        number >>= 7
    out.append(number)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('aag')
    parser.add_argument('map')
    parser.add_argument('out')
    parser.add_argument('--taint', action='append', required=True)
    parser.add_argument('--reset', required=True)
    parser.add_argument('--cut', action='append', default=[],
                        help='a register name prefix whose registers take a free value in '
                             'every cycle (their taint is still tracked)')
    args = parser.parse_args()

    ins, regs, outs, gates = read_aag(args.aag)
    reg_names = {}
    in_names, out_names = read_map(args.map, reg_names)
    n_in, n_reg = len(ins), len(regs)
    if sorted(in_names) != list(range(n_in)):
        fail('the map does not name every input')
    tainted = [k for k in range(n_in) if in_names[k] in args.taint]
    for name in args.taint:
        if name not in in_names.values():
            fail('no input named %s' % name)
    resets = [k for k in range(n_in) if in_names[k] == args.reset]
    if len(resets) != 1:
        fail('no single-bit input named %s' % args.reset)

    # New variables: the inputs, one free start value per register, the
    # registers, their taint registers, the first-cycle flag, then gates.
    new_in = n_in + n_reg
    new_reg = 2 * n_reg + 1
    aig = Aig(new_in + new_reg + 1)
    started = 2 * (new_in + new_reg)

    def mux(sel, one, zero):
        return aig.lor(aig.land(sel, one), aig.land(sel ^ 1, zero))

    value = {0: 0}
    for k, lit in enumerate(ins):
        value[lit >> 1] = 2 * (k + 1)
    reset_lit = ins[resets[0]] >> 1
    value[reset_lit] = aig.lor(value[reset_lit], started ^ 1)
    cut = [k for k in range(n_reg)
           if any(name.startswith(prefix) for name in reg_names.get(k, []) for prefix in args.cut)]
    for k, (lit, _) in enumerate(regs):
        if k in cut:
            value[lit >> 1] = 2 * (n_in + k + 1)
        else:
            value[lit >> 1] = mux(started, 2 * (new_in + k + 1), 2 * (n_in + k + 1))

    def val(lit):
        return value[lit >> 1] ^ (lit & 1)

    for lit, a, b in gates:
        if lit >> 1 in value:
            fail('gate %d defined twice' % lit)
        value[lit >> 1] = aig.land(val(a), val(b))

    taint = {0: 0}
    for k, lit in enumerate(ins):
        taint[lit >> 1] = 1 if k in tainted else 0
    for k, (lit, _) in enumerate(regs):
        taint[lit >> 1] = 2 * (new_in + n_reg + k + 1)
    muxes = find_muxes(gates)
    for lit, a, b in gates:
        mux_of = muxes.get(lit >> 1)
        if mux_of:
            # y = s ? d1 : d0 as a whole: a tainted select taints y only
            # where the two data differ or either is tainted
            sel, one, zero = mux_of
            ts, t1, t0 = taint[sel >> 1], taint[one >> 1], taint[zero >> 1]
            if ts == 0 and t1 == 0 and t0 == 0:
                taint[lit >> 1] = 0
                continue
            differ = aig.lor(aig.lor(t1, t0), aig.lxor(val(one), val(zero)))
            taint[lit >> 1] = aig.lor(aig.land(ts, differ), mux(val(sel), t1, t0))
            continue
        ta, tb = taint[a >> 1], taint[b >> 1]
        if ta == 0 and tb == 0:
            taint[lit >> 1] = 0
            continue
        taint[lit >> 1] = aig.lor(aig.lor(aig.land(ta, tb), aig.land(ta, val(b))),
                                  aig.land(tb, val(a)))

    bad = 0
    reached = set()
    for k, lit in enumerate(outs):
        if taint[lit >> 1]:
            reached.add(out_names.get(k, 'output %d' % k))
        bad = aig.lor(bad, taint[lit >> 1])
    nexts = [val(n) for _, n in regs] + [taint[n >> 1] for _, n in regs] + [1]
    live = sum(1 for _, n in regs if taint[n >> 1])

    out = bytearray(('aig %d %d %d 1 %d\n' % (aig.next_var - 1, new_in, new_reg,
                                               len(aig.gates))).encode())
    for lit in nexts:
        out += b'%d\n' % lit
    out += b'%d\n' % bad
    for lit, a, b in aig.gates:
        out += encode(lit - a) + encode(a - b)
    open(args.out, 'wb').write(out)
    print('taint_model: %d inputs (%d tainted), %d registers (%d with a taint that '
          'can rise, %d cut), %d multiplexers, %d gates; taint logic reaches %d of %d outputs: %s'
          % (n_in, len(tainted), n_reg, live, len(cut), len(muxes), len(aig.gates), len(reached),
             len(set(out_names.values())), ' '.join(sorted(reached))))


if __name__ == '__main__':
    main()
