#!/usr/bin/env python3
"""Hold study of a signed-off build (flow/analysis/README.rst).

  study.py endpoints SIGNOFF_TIMING FLOPS OUTDIR
      hold slack by mode, corner and class from sign-off's own endpoint
      slacks (SIGNOFF_TIMING/MODE/CORNER/sta.tsv), the gated registers that
      sign-off clocks and times, and the endpoint samples for paths.tcl
  study.py split TAG SIDE A.json B.json [LENGTHS_A LENGTHS_B]
      change of slack from state A to state B of the sampled endpoints, split
      into launch clock, capture clock, data path, check margin and CRPR
  study.py path A.json B.json ENDPOINT
      the same change arc by arc along one endpoint's worst path
  study.py rcfit DEF SPEF SETRC
      per-layer wire capacitance and resistance fitted to the routed lengths,
      against the platform's layer values (its setRC.tcl)
"""
import collections, json, os, random, re, statistics, sys

CLASSES = ['core_ctl', 'sram', 'scan', 'other']
MODES = ['func', 'shift']
CORNERS = ['SS', 'TT', 'FF']


def fail(message):
    print(f'STUDY FAIL {message}')
    sys.exit(1)


def read_tsv(path):
    """sign-off's endpoint slacks (ps), register rows and clock sinks"""
    slacks = {'min': [], 'max': []}; registers = {}; sinks = {}
    with open(path) as f:
        for line in f:
            p = line.rstrip('\n').split('\t')
            if p[0] == 'slack':
                slacks[p[1]].append((float(p[4]) * 1000, p[5], p[6], p[3] == '1'))
            elif p[0] == 'register':
                registers[p[1]] = p
            elif p[0] == 'sink':
                sinks[p[2]] = float(p[3]) * 1000
    if not slacks['min'] or not slacks['max'] or not registers:
        fail(f'{path}: no slack or register rows')
    return slacks, registers, sinks


def endpoints(timing, flops_path, outdir):
    master, tree, gate = {}, {}, {}
    for line in open(flops_path):
        name, m, t, g = line.rstrip('\n').split('\t')
        master[name], tree[name], gate[name] = m, t, g
    cell = lambda pin: pin.rsplit('/', 1)[0] if '/' in pin else None

    def klass(end, start):
        ec, sc = cell(end), cell(start)
        if master.get(ec, '').startswith('fakeram') or master.get(sc, '').startswith('fakeram'):
            return 'sram'
        if start.startswith('scan_in') or end.startswith('scan_out') or end.endswith('/SI') \
                or master.get(ec, '').startswith('DLL'):
            return 'scan'
        if ec and sc and {tree.get(ec), tree.get(sc)} == {'core', 'ctl'}:
            return 'core_ctl'
        return 'other'

    data = {(m, c): read_tsv(f'{timing}/{m}/{c}/sta.tsv') for m in MODES for c in CORNERS}
    lines = ['Hold slack on extracted wires, from sign-off\'s endpoint slacks',
             f'(endpoints under 6 ps by class; port: port registers under 19.2 ps)', '',
             f"{'mode':6}{'corner':7}{'endpoints':>10}{'worst_ps':>9}" + ''.join(f'{k:>9}' for k in CLASSES)
             + f"{'all':>6}{'<0':>4}{'port':>6}"]
    for (m, c), (slacks, _, _) in data.items():
        ends = slacks['min']
        count = collections.Counter(klass(e, s) for v, e, s, port in ends if v < 6)
        ports = sum(1 for v, e, s, port in ends if v < 19.2 and (port or '/' not in s))
        lines.append(f"{m:6}{c:7}{len(ends):10d}{min(x[0] for x in ends):9.2f}" + ''.join(f'{count[k]:9d}' for k in CLASSES)
                     + f"{sum(count.values()):6d}{sum(1 for x in ends if x[0] < 0):4d}{ports:6d}")
    lines += ['', 'Endpoints under a hold slack, FF (ps)', f"{'mode':6}" + ''.join(f'{"<" + str(t):>8}' for t in (6, 8, 10, 12, 14, 16, 20))]
    for m in MODES:
        v = [x[0] for x in data[m, 'FF'][0]['min']]
        lines.append(f'{m:6}' + ''.join(f'{sum(1 for x in v if x < t):8d}' for t in (6, 8, 10, 12, 14, 16, 20)))
    for m in MODES:
        lines += ['', f'20 worst hold endpoints, {m}, FF (ps, endpoint <- startpoint, class)']
        for v, e, s, port in sorted(data[m, 'FF'][0]['min'])[:20]:
            lines.append(f'  {v:6.2f}  {e} <- {s}  [{klass(e, s)}]')
    lines += ['', '5 worst scan shift endpoints (SI), shift, FF']
    for v, e, s, port in sorted(x for x in data['shift', 'FF'][0]['min'] if x[1].endswith('/SI'))[:5]:
        lines.append(f'  {v:6.2f}  {e} <- {s}')
    # gated registers in sign-off's timing
    gated = {n for n, g in gate.items() if g != '-'}
    lines += ['', 'Registers behind clock gates in sign-off\'s timing',
              f"{'mode':6}{'corner':7}{'registers':>10}{'clocked':>8}{'gated':>7}{'clocked':>8}{'arrival':>8}"
              f"{'hold_ends':>10}{'on_gated':>9}{'SI_gated':>9}{'worst_gated_ps':>15}"]
    for (m, c), (slacks, registers, sinks) in data.items():
        pins = [n + '/CLK' for n in gated]
        on = [x for x in slacks['min'] if cell(x[1]) in gated]
        lines.append(f"{m:6}{c:7}{len(registers):10d}{sum(1 for r in registers.values() if r[4] == '1'):8d}{len(pins):7d}"
                     f"{sum(1 for p in pins if p in registers and registers[p][4] == '1'):8d}{sum(1 for p in pins if p in sinks):8d}"
                     f"{len(slacks['min']):10d}{len(on):9d}{sum(1 for x in on if x[1].endswith('/SI')):9d}{min(x[0] for x in on):15.2f}")
    si = sorted(x for x in data['shift', 'FF'][0]['min'] if x[1].endswith('/SI') and cell(x[1]) in gated)
    v, e, s, port = si[len(si) // 2]
    lines += [f'median gated SI endpoint, shift FF: {v:.2f} ps at {e} <- {s}, gate {gate[cell(e)]}, '
              f'CLK arrival {data["shift", "FF"][2].get(cell(e) + "/CLK", float("nan")):.1f} ps']
    open(f'{outdir}/hold_endpoints.txt', 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    # samples: the 50 worst and 50 at random (seed 18) under 20 ps, func FF and
    # shift FF scan endpoints; the 20 worst setup endpoints at SS
    random.seed(18)
    samples = {}
    h = sorted(data['func', 'FF'][0]['min'])
    samples['hold_func'] = [('worst', x) for x in h[:50]] + [('random', x) for x in random.sample([x for x in h[50:] if x[0] < 20], 50)]
    s = sorted(x for x in data['shift', 'FF'][0]['min'] if klass(x[1], x[2]) == 'scan')
    samples['hold_shift'] = [('worst', x) for x in s[:50]] + [('random', x) for x in random.sample([x for x in s[50:] if x[0] < 20], 50)]
    samples['setup_func'] = [('worst', x) for x in sorted(data['func', 'SS'][0]['max'])[:20]]
    for tag, rows in samples.items():
        open(f'{outdir}/ends_{tag}.txt', 'w').write(''.join(x[1] + '\n' for k, x in rows))
        open(f'{outdir}/ends_{tag}.meta', 'w').write(''.join(f'{k}\t{x[0]:.3f}\t{x[1]}\t{x[2]}\n' for k, x in rows))


def load_paths(path):
    out = {}
    for chunk in open(path).read().split('@@END'):
        if chunk.strip():
            for check in json.loads(chunk)['checks']:
                out[check['endpoint']] = check
    if not out:
        fail(f'{path}: no paths')
    return out


def load_lengths(path):
    out = {}
    for line in open(path):
        name, text = line.rstrip('\n').split('\t')
        parts = text.split()
        if not parts or parts[0] == '?':
            fail(f'{path}: no length for {name}')
        out[name] = (float(parts[0]), {p.split(':')[0]: float(p.split(':')[1]) for p in parts[1:]})
    return out


def arcs(points):
    cell = wire = 0.0; nets = []
    for a, b in zip(points, points[1:]):
        d = (b['arrival'] - a['arrival']) * 1e12
        if a.get('instance') and a.get('instance') == b.get('instance'):
            cell += d
        else:
            wire += d
            if 'net' in b:
                nets.append(b['net'])
    return cell, wire, nets


def summary(c):
    sc, sp, tc = c['source_clock_path'], c['source_path'], c['target_clock_path']
    launch = sc[-1]['arrival'] * 1e12 if sc else 0.0
    capture = tc[-1]['arrival'] * 1e12 if tc else 0.0
    lc, lw, ln = arcs(sc); cc, cw, cn = arcs(tc); dc, dw, dn = arcs(sp)
    data = c['data_arrival_time'] * 1e12 - launch
    return dict(slack=c['slack'] * 1e12, launch=launch, launch_cell=lc, launch_wire=lw, capture=capture, capture_cell=cc,
                capture_wire=cw, data=data, data_cell=dc, data_wire=dw, clk_q=data - dc - dw, margin=c['margin'] * 1e12,
                crpr=c.get('crpr', 0.0) * 1e12, data_nets=dn, clock_nets=ln + cn)


KEYS = ['slack', 'launch', 'launch_cell', 'launch_wire', 'capture', 'capture_cell', 'capture_wire',
        'data', 'data_cell', 'data_wire', 'clk_q', 'margin', 'crpr']


def split(tag, side, a_path, b_path, lengths):
    a, b = load_paths(a_path), load_paths(b_path)
    la, lb = (load_lengths(lengths[0]), load_lengths(lengths[1])) if lengths else (None, None)
    meta = [l.rstrip('\n').split('\t') for l in open(os.path.join(os.path.dirname(a_path), f'ends_{tag}.meta'))]
    print(f'{tag} ({side}), {a_path} -> {b_path}: mean change in ps (positive: later or larger)')
    labels = ['launch', 'l_cell', 'l_wire', 'capture', 'c_cell', 'c_wire', 'data', 'd_cell', 'd_wire', 'clk_q', 'margin', 'crpr']
    print(f"{'sample':7}{'n':>4}{'slack_A':>8}{'slack_B':>8}" + ''.join(f'{k:>9}' for k in ['d_slack', 'worst_d'] + labels)
          + (f"{'clk_um_A':>9}{'clk_um_B':>9}{'dat_um_A':>9}{'dat_um_B':>9}" if la else ''))
    for kind in ('worst', 'random'):
        rows = []
        for k, _, end, _ in meta:
            if k != kind:
                continue
            if end not in a or end not in b:
                fail(f'{end} not timed in both states')
            sa, sb = summary(a[end]), summary(b[end])
            rows.append((sa, sb))
        if not rows:
            continue
        mean = lambda key: statistics.mean(sb[key] - sa[key] for sa, sb in rows)
        line = f"{kind:7}{len(rows):4d}{statistics.mean(sa['slack'] for sa, sb in rows):8.2f}{statistics.mean(sb['slack'] for sa, sb in rows):8.2f}"
        line += f"{mean('slack'):9.2f}{min(sb['slack'] - sa['slack'] for sa, sb in rows):9.2f}" + ''.join(f'{mean(k):9.2f}' for k in KEYS[1:])
        if la:
            total = lambda lengths, s, key: sum(lengths[n][0] for n in s[key])
            line += ''.join(f'{statistics.mean(total(l, s, key) for s in ss):9.0f}' for key in ('clock_nets', 'data_nets')
                            for l, ss in ((la, [r[0] for r in rows]), (lb, [r[1] for r in rows])))
        print(line)
    if la:
        for key, label in (('clock_nets', 'clock'), ('data_nets', 'data')):
            # nets on the paths in both states, since repair may have renamed some
            names = {n for c in a.values() for n in summary(c)[key]} & {n for c in b.values() for n in summary(c)[key]}
            ta, tb = collections.Counter(), collections.Counter()
            for n in names:
                ta.update(la[n][1]); tb.update(lb[n][1])
            print(f'  {label} nets on the sampled paths ({len(names)}), um by layer: A ' + ' '.join(f'{k} {v:.0f}' for k, v in sorted(ta.items()))
                  + f' (total {sum(ta.values()):.0f}); B ' + ' '.join(f'{k} {v:.0f}' for k, v in sorted(tb.items())) + f' (total {sum(tb.values()):.0f})')


def path(a_path, b_path, end):
    a, b = load_paths(a_path)[end], load_paths(b_path)[end]
    for part in ('source_clock_path', 'source_path', 'target_clock_path'):
        print(part)
        pa, pb = a[part], b[part]
        for x, y, x2, y2 in zip(pa, pb, pa[1:], pb[1:]):
            da, db = (x2['arrival'] - x['arrival']) * 1e12, (y2['arrival'] - y['arrival']) * 1e12
            kind = 'cell' if x.get('instance') and x.get('instance') == x2.get('instance') else 'wire'
            print(f"  {kind} {x2['pin']:58s} A {da:6.2f} B {db:6.2f} d {db - da:6.2f}  slew {x2.get('slew', 0) * 1e12:5.1f} -> {y2.get('slew', 0) * 1e12:5.1f}")
    print(f"slack A {a['slack'] * 1e12:.2f} B {b['slack'] * 1e12:.2f}, crpr A {a['crpr'] * 1e12:.2f} B {b['crpr'] * 1e12:.2f}")


def rcfit(def_path, spef_path, setrc_path):
    import numpy as np
    layers = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
    # the platform's layer values, kohm/um and fF/um, read where it keeps them
    setrc = {}
    for line in open(setrc_path):
        m = re.match(r'\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
        if m:
            setrc[m.group(1)] = (float(m.group(2)) * 1000, float(m.group(3)))
    if set(layers) - set(setrc):
        fail(f'{setrc_path}: no layer values for {sorted(set(layers) - set(setrc))}')
    length, vias, clock = {}, {}, set()
    dbu = None
    with open(def_path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS '):
                break
        name = None
        for line in f:
            if line.startswith('END NETS'):
                break
            s = line.strip()
            if s.startswith('- '):
                name = s.split()[1].replace('\\', ''); length[name] = collections.Counter(); vias[name] = collections.Counter()
                continue
            if 'USE CLOCK' in s:
                clock.add(name)
            m = re.match(r'(?:\+ ROUTED|NEW) (M\d)\s+(.*)', s)
            if not m:
                continue
            layer, rest = m.groups(); prev = None
            for px, py in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest):
                x = prev[0] if px == '*' else float(px); y = prev[1] if py == '*' else float(py)
                if prev is not None:
                    length[name][layer] += (abs(x - prev[0]) + abs(y - prev[1])) / dbu
                prev = (x, y)
            via = re.search(r'\)\s*(V\d)\w*\s*$', rest) or re.search(r'\)\s*(VIA\d)\w*', rest)
            if via:
                vias[name]['V' + via.group(1)[-1]] += 1
    if dbu is None:
        fail(f'{def_path}: no units')
    names, cap, res = {}, {}, {}
    with open(spef_path) as f:
        section = net = None
        for line in f:
            if line.startswith('*NAME_MAP'):
                section = 'map'; continue
            if line.startswith('*D_NET'):
                p = line.split(); net = names.get(p[1], p[1]).replace('\\', ''); cap[net] = float(p[2]) * 1000; res[net] = 0.0
                section = None; continue
            if line.startswith('*RES'):
                section = 'res'; continue
            if line.startswith('*'):
                if section == 'map':
                    p = line.split()
                    if len(p) == 2:
                        names[p[0]] = p[1]
                        continue
                section = None if section != 'map' else section
                continue
            if section == 'res':
                p = line.split()
                if len(p) == 4:
                    res[net] += float(p[3])
    cuts = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
    rows = [(n in clock, [length[n][l] for l in layers], [vias[n][c] for c in cuts], cap[n], res[n])
            for n in length if n in cap and sum(length[n].values()) > 1]
    if not rows:
        fail('no net found in both the DEF and the SPEF')
    for label, keep in (('signal', lambda r: not r[0]), ('clock', lambda r: r[0])):
        rr = [r for r in rows if keep(r)]
        L = np.array([r[1] for r in rr]); V = np.array([r[2] for r in rr]); C = np.array([r[3] for r in rr]); R = np.array([r[4] for r in rr])
        used = [i for i in range(len(layers)) if L[:, i].sum() > 100]
        c = np.linalg.lstsq(L[:, used], C, rcond=None)[0]
        r = np.linalg.lstsq(np.hstack([L[:, used], V]), R, rcond=None)[0]
        model = (L[:, used] * np.array([setrc[layers[i]][1] for i in used])).sum()
        print(f'{label} nets: {len(rr)}, routed {L.sum():.0f} um; extracted wire cap {C.sum():.0f} fF against {model:.0f} fF '
              f'from the platform layer values on the same lengths ({C.sum() / model:.3f})')
        print(f"  {'layer':6}{'um':>9}{'C_fF/um':>9}{'platform':>9}{'ratio':>7}{'R_ohm/um':>9}{'platform':>9}{'ratio':>7}")
        for j, i in enumerate(used):
            print(f"  {layers[i]:6}{L[:, i].sum():9.0f}{c[j]:9.4f}{setrc[layers[i]][1]:9.4f}{c[j] / setrc[layers[i]][1]:7.3f}"
                  f"{r[j]:9.2f}{setrc[layers[i]][0]:9.2f}{r[j] / setrc[layers[i]][0]:7.3f}")


if __name__ == '__main__':
    if len(sys.argv) < 2:
        fail(__doc__)
    command, args = sys.argv[1], sys.argv[2:]
    if command == 'endpoints' and len(args) == 3:
        endpoints(*args)
    elif command == 'split' and len(args) in (4, 6):
        split(args[0], args[1], args[2], args[3], args[4:] if len(args) == 6 else None)
    elif command == 'path' and len(args) == 3:
        path(*args)
    elif command == 'rcfit' and len(args) == 3:
        rcfit(*args)
    else:
        fail(__doc__)
