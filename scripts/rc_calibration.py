#!/usr/bin/env python3
# ============================================================================
# rc_calibration.py
# Wire RC of the estimates fitted to extraction
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import numpy as np

LEVELS = ['oit_tile', 'oit_top']
METALS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
FITTED = METALS[1:]
VIAS   = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6', 'V7', 'V8']
ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = 4
MINIMUM_LENGTH = 1000


def fail(message):
    sys.exit('rc_calibration: ' + message)


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

def session(args, level, mode, label, extra):
    stages = os.path.join(args.reference, level, 'stages')
    views  = os.path.join(args.reference, 'oit_tile', 'views')
    out    = os.path.join(args.work, level)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, VARS_TCL=os.path.join(stages, 'vars.tcl'), REPORT_DIR=os.path.join(out, 'reports'),
               RC_MODE=mode, RC_LABEL=label, RC_OUT=out, **extra)
    env.setdefault('FLOW_HOME', '/opt/orfs/flow')
    if level == 'oit_top':
        env.update(BLOCK_LEFS=os.path.join(views, 'oit_tile.lef'),
                   BLOCK_LIBS=os.path.join(views, 'oit_tile_slow.lib'),
                   BLOCK_LIBS_SLOW=os.path.join(views, 'oit_tile_slow.lib'),
                   BLOCK_LIBS_FAST=os.path.join(views, 'oit_tile_fast.lib'))
    log = os.path.join(out, label + '.log')
    command = ['openroad', '-threads', str(THREADS), '-no_init', '-exit',
               os.path.join(ROOT, 'scripts', 'rc_calibration.tcl')]
    with open(log, 'w') as stream:
        status = subprocess.call(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0:
        fail('%s %s failed with status %d, see %s' % (level, label, status, log))
    print('%s %s done' % (level, label), file=sys.stderr)


def stage_db(args, level, stage):
    path = os.path.join(args.reference, level, 'stages', stage)
    if not os.path.exists(path):
        fail('missing ' + path)
    return path


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

C_UNITS = {'PF': 1e3, 'FF': 1.0}
R_UNITS = {'OHM': 1.0, 'KOHM': 1e3}
HEADER  = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|L_UNIT)\b')


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net."""
    if not os.path.exists(path):
        fail('missing ' + path)
    names, nets = {}, {}
    c_unit = r_unit = None
    section, net = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*C_UNIT':
                c_unit = float(fields[1]) * C_UNITS[fields[2].upper()]
            elif key == '*R_UNIT':
                r_unit = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif key in ('*NAME_MAP', '*PORTS', '*CONN', '*CAP', '*RES'):
                section = key
            elif key == '*D_NET':
                name = names.get(fields[1], fields[1]).replace('\\', '')
                net = [float(fields[2]) * c_unit, 0.0]
                nets[name] = net
                section = None
            elif key == '*END':
                section, net = None, None
            elif HEADER.match(line):
                continue
            elif section == '*NAME_MAP' and len(fields) == 2:
                names[key] = fields[1]
            elif section == '*RES' and len(fields) == 4:
                net[1] += float(fields[3]) * r_unit
            elif section in ('*PORTS', '*CONN', '*CAP'):
                continue
            else:
                fail('%s:%d: unparsed line: %s' % (path, number, line.strip()))
    if c_unit is None or r_unit is None or not nets:
        fail(path + ': no units or no nets')
    return nets


# ----------------------------------------------------------------------------
# Nets of one level
# ----------------------------------------------------------------------------

class Level:
    """Lengths of every net as the estimates see them, and its extraction."""

    def __init__(self, args, level):
        work = os.path.join(args.work, level)
        if not os.path.exists(os.path.join(work, 'placement_slow.spef')) or args.rerun:
            session(args, level, 'lengths', 'lengths', {'RC_ODB': stage_db(args, level, '7_1_groute.odb')})
        extracted = read_spef(stage_db(args, level, '7_2_droute.spef'))
        layers = [read_spef(os.path.join(work, 'groute_%s_slow.spef' % metal)) for metal in METALS]
        fallback = read_spef(os.path.join(work, 'groute_wire_slow.spef'))
        placement = read_spef(os.path.join(work, 'placement_slow.spef'))
        with open(os.path.join(work, 'clock_nets.txt')) as stream:
            clocks = set(name.replace('\\', '') for name in stream.read().split())

        self.names = sorted(extracted)
        for table in layers + [fallback, placement]:
            missing = [name for name in self.names if name not in table]
            if missing:
                fail('%s: %d extracted nets missing from an estimate, e.g. %s' % (level, len(missing), missing[0]))
        if sum(value[0] for value in fallback.values()) > 0:
            fail(level + ': some nets have no global route, which the layer fit cannot cover')

        self.level = level
        self.length = np.array([[table[name][0] for table in layers] for name in self.names])
        # One ohm for each via, read in kohm and rounded to a count
        self.vias = np.rint(np.array([[table[name][1] for table in layers] for name in self.names]))
        self.placement = np.array([placement[name][0] for name in self.names])
        self.c = np.array([extracted[name][0] for name in self.names])
        self.r = np.array([extracted[name][1] for name in self.names])
        self.clock = np.array([name in clocks for name in self.names])
        if not self.clock.any():
            fail(level + ': no clock nets found')


# ----------------------------------------------------------------------------
# RC settings
# ----------------------------------------------------------------------------

def read_settings(path, design=None):
    """Layer, via and wire values of a set_layer_rc / set_wire_rc file, or of
    one design's section of it."""
    settings = {}
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) == 2 and fields[1] == '{':
                section = fields[0]
                continue
            if design is not None and section != design:
                continue
            if fields[0] == 'set_layer_rc':
                options = dict(zip(fields[1::2], fields[2::2]))
                name = options.get('-layer', options.get('-via'))
                settings[name] = (float(options.get('-resistance', 0)), float(options.get('-capacitance', 0)))
            elif fields[0] == 'set_wire_rc':
                kind = fields[1].lstrip('-')
                options = dict(zip(fields[2::2], fields[3::2]))
                if '-layer' in options:
                    settings[kind] = settings[options['-layer']]
                else:
                    settings[kind] = (float(options['-resistance']), float(options['-capacitance']))
    for name in METALS + VIAS + ['signal', 'clock']:
        if name not in settings:
            fail('%s sets no value for %s%s' % (path, name, '' if design is None else ' in ' + design))
    return settings


def platform_settings():
    path = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'setRC.tcl')
    settings = read_settings(path)
    # The flow times the clock with M5's values (corners.tcl).
    settings['clock'] = settings['M5']
    return settings


def estimate(settings, level, mask):
    """Capacitance (fF) and resistance (ohm) that the global-route estimate gives."""
    resistance = np.array([settings[metal][0] for metal in METALS]) * 1e3
    capacitance = np.array([settings[metal][1] for metal in METALS])
    via = np.array([settings[name][0] for name in VIAS[:len(METALS)]]) * 1e3
    return (level.length[mask] @ capacitance,
            level.length[mask] @ resistance + level.vias[mask] @ via)


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def fit(levels, platform):
    # A layer that carries less than MINIMUM_LENGTH um of the estimates
    # keeps the platform values.
    all_length = np.vstack([level.length for level in levels])
    fitted = [metal for metal in FITTED if all_length[:, METALS.index(metal)].sum() >= MINIMUM_LENGTH]
    columns = [METALS.index(metal) for metal in fitted]
    platform_c = np.array([platform[metal][1] for metal in METALS])
    platform_r = np.array([platform[metal][0] for metal in METALS]) * 1e3
    kept = [index for index in range(len(METALS)) if index not in columns]
    length = all_length[:, columns]
    c = np.concatenate([level.c for level in levels]) - all_length[:, kept] @ platform_c[kept]
    r = np.concatenate([level.r for level in levels]) - all_length[:, kept] @ platform_r[kept]
    platform_via = np.array([platform[name][0] for name in VIAS[:len(METALS)]]) * 1e3
    via_r = np.concatenate([level.vias @ platform_via for level in levels])

    # Capacitance per layer, and resistance per layer with one scale on the
    # platform's via values, by least squares over the nets
    capacitance = np.linalg.lstsq(length, c, rcond=None)[0]
    solution = np.linalg.lstsq(np.hstack([length, via_r[:, None]]), r, rcond=None)[0]
    resistance, via_scale = solution[:-1], solution[-1]
    if (capacitance <= 0).any() or (resistance <= 0).any() or via_scale <= 0:
        fail('the fit gave a value of zero or less: C %s R %s via %.3f' % (capacitance, resistance, via_scale))

    settings = dict(platform)
    for metal, value_r, value_c in zip(fitted, resistance, capacitance):
        settings[metal] = (value_r * 1e-3, value_c)
    for via in VIAS:
        settings[via] = (platform[via][0] * via_scale, 0.0)

    # Wire values for the placement estimate, through the origin
    for kind in ('signal', 'clock'):
        masks = [level.clock if kind == 'clock' else ~level.clock for level in levels]
        steiner = np.concatenate([level.placement[mask] for level, mask in zip(levels, masks)])
        c_kind = np.concatenate([level.c[mask] for level, mask in zip(levels, masks)])
        r_kind = np.concatenate([level.r[mask] for level, mask in zip(levels, masks)])
        settings[kind] = ((steiner @ r_kind) / (steiner @ steiner) * 1e-3, (steiner @ c_kind) / (steiner @ steiner))
    return settings, via_scale


def write_settings(path, fits, command, reference):
    lines = [
        '# ============================================================================',
        '# %s' % os.path.basename(path),
        '# Generated by scripts/rc_calibration.py, do not edit',
        '# ============================================================================',
        '',
        '# %s' % command,
        '# Fitted per level to the global routes (7_1_groute) and extraction',
        '# (7_2_droute) in %s.' % reference,
        '# Resistance in kohm/um (kohm per via), capacitance in fF/um. Layers that',
        '# the estimates hardly use keep the platform values.',
        '',
        'switch $::env(DESIGN_NAME) {',
    ]
    for name, (settings, via_scale) in fits.items():
        lines.append('  %s {' % name)
        for metal in METALS:
            value_r, value_c = settings[metal]
            lines.append('    set_layer_rc -layer %-2s -resistance %.5e -capacitance %.5e' % (metal, value_r, value_c))
        lines += ['', '    # Platform via values scaled by %.3f' % via_scale]
        for via in VIAS:
            lines.append('    set_layer_rc -via %-2s -resistance %.5e' % (via, settings[via][0]))
        lines += ['', '    # Placement estimates']
        for kind in ('signal', 'clock'):
            value_r, value_c = settings[kind]
            lines.append('    set_wire_rc -%-6s -resistance %.5e -capacitance %.5e' % (kind, value_r, value_c))
        lines.append('  }')
    lines += ['  default {',
              '    utl::error FLW 61 "wire_rc.tcl: no values for $::env(DESIGN_NAME)"',
              '  }',
              '}']
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Net statistics
# ----------------------------------------------------------------------------

LENGTH_BINS = [(0, 10), (10, 50), (50, 150), (150, 1e9)]


def statistics_rows(level, estimated, label):
    """Estimate against extraction by net type, dominant layer and length."""
    total = level.length.sum(axis=1)
    dominant = level.length.argmax(axis=1)
    groups = [('signal', ~level.clock), ('clock', level.clock)]
    groups += [('signal, mostly %s' % metal, ~level.clock & (dominant == index))
               for index, metal in enumerate(METALS)]
    groups += [('signal, %g to %g um' % bounds if bounds[1] < 1e9 else 'signal, over %g um' % bounds[0],
                ~level.clock & (total >= bounds[0]) & (total < bounds[1])) for bounds in LENGTH_BINS]
    rows = []
    for name, mask in groups:
        if mask.sum() == 0:
            continue
        c, r = estimated[0][mask], estimated[1][mask]
        rows.append((level.level, label, name, int(mask.sum()),
                     c.sum() / level.c[mask].sum(), np.sqrt(((c - level.c[mask]) ** 2).mean()),
                     np.median(c / level.c[mask]),
                     r.sum() / level.r[mask].sum(), np.median(r / np.maximum(level.r[mask], 1e-3))))
    return rows


def print_statistics(rows, stream):
    print('%-9s %-11s %-22s %6s %9s %9s %9s %9s %9s' %
          ('level', 'values', 'nets', 'count', 'C sum', 'C rms fF', 'C median', 'R sum', 'R median'), file=stream)
    for row in rows:
        print('%-9s %-11s %-22s %6d %9.3f %9.2f %9.3f %9.3f %9.3f' % row, file=stream)


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

SLACK = re.compile(r'^(\S+) (slow|fast) setup (\S+) hold (\S+)$')


def read_slack(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            match = SLACK.match(line.strip())
            if not match:
                fail('%s: unparsed line: %s' % (path, line.strip()))
            label, corner, setup, hold = match.groups()
            slack[(label, corner)] = (float(setup), float(hold))
    return slack


def compare(args):
    rc_file = os.path.abspath(args.rc)
    table = []
    for name in args.levels:
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        slack_file = os.path.join(work, 'slack.txt')
        if os.path.exists(slack_file):
            os.remove(slack_file)
        groute = {'RC_ODB': stage_db(args, name, '7_1_groute.odb')}
        session(args, name, 'extracted', 'extracted',
                {'RC_ODB': stage_db(args, name, '7_2_droute.odb'), 'RC_SPEF': stage_db(args, name, '7_2_droute.spef')})
        kinds = (('global_routing', 'groute'), ('placement', 'placement')) if args.placement else (('global_routing', 'groute'),)
        for kind, stage in kinds:
            session(args, name, 'estimate', stage + '_platform', dict(groute, RC_ESTIMATE=kind))
            session(args, name, 'estimate', stage + '_calibrated', dict(groute, RC_ESTIMATE=kind, RC_FILE=rc_file))
        if args.cts:
            cts = {'RC_ODB': stage_db(args, name, '6_1_cts.odb'), 'RC_ESTIMATE': 'placement'}
            session(args, name, 'estimate', 'cts_platform', cts)
            session(args, name, 'estimate', 'cts_calibrated', dict(cts, RC_FILE=rc_file))
        slack = read_slack(slack_file)
        for label in sorted(set(key[0] for key in slack)):
            for corner in ('slow', 'fast'):
                setup, hold = slack[(label, corner)]
                if label.startswith('cts'):
                    delta = ('', '')
                else:
                    base_setup, base_hold = slack[('extracted', corner)]
                    delta = ('%+.1f' % (base_setup - setup), '%+.1f' % (base_hold - hold))
                table.append((name, label, corner, '%.1f' % setup, '%.1f' % hold) + delta)

    with open(args.report, 'w') as stream:
        print('Worst slack (ps), and extracted minus estimate', file=stream)
        print('%-9s %-20s %-5s %8s %8s %9s %9s' % ('level', 'parasitics', 'corner', 'setup', 'hold',
                                                   'd setup', 'd hold'), file=stream)
        for row in table:
            print('%-9s %-20s %-5s %8s %8s %9s %9s' % row, file=stream)
        print('', file=stream)
        platform = platform_settings()
        rows = []
        for name in args.levels:
            calibrated = read_settings(rc_file, name)
            level = Level(args, name)
            work = os.path.join(args.work, name)
            for label, settings in (('platform', platform), ('calibrated', calibrated)):
                written = read_spef(os.path.join(work, 'groute_%s_slow.spef' % label))
                values = (np.array([written[n][0] for n in level.names]), np.array([written[n][1] for n in level.names]))
                rows += statistics_rows(level, values, label)
        print('Global-route estimate against extraction, per net (ratios estimate / extracted)', file=stream)
        print_statistics(rows, stream)
    with open(args.report) as stream:
        print(stream.read())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Fits the wire RC of the estimates to extraction')
    parser.add_argument('action', choices=['fit', 'compare'])
    parser.add_argument('--reference', required=True, help='build folder of the reference run')
    parser.add_argument('--run', default='the reference run', help='name of the reference run, for the header')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'rc_calibration'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'flow', 'common', 'wire_rc.tcl'))
    parser.add_argument('--rc', default=os.path.join(ROOT, 'flow', 'common', 'wire_rc.tcl'))
    parser.add_argument('--report', default=None)
    parser.add_argument('--cts', action='store_true', help='also time the clock-tree databases')
    parser.add_argument('--rerun', action='store_true', help='measure the lengths again')
    parser.add_argument('--levels', nargs='+', choices=LEVELS, default=LEVELS)
    parser.add_argument('--no-placement', dest='placement', action='store_false', help='time the global-route estimate only')
    args = parser.parse_args()
    args.reference = os.path.abspath(args.reference)
    args.work = os.path.abspath(args.work)
    if args.report is None:
        args.report = os.path.join(args.work, 'compare.txt')

    if args.action == 'fit':
        platform = platform_settings()
        fits, rows = {}, []
        for name in LEVELS:
            level = Level(args, name)
            fits[name] = fit([level], platform)
            everything = np.ones(len(level.names), dtype=bool)
            for label, values in (('platform', platform), ('calibrated', fits[name][0])):
                rows += statistics_rows(level, estimate(values, level, everything), label)
        command = "python3 scripts/rc_calibration.py fit --reference BUILD --run '%s'" % args.run
        write_settings(args.out, fits, command, args.run + "'s BUILD folder")
        print_statistics(rows, sys.stdout)
        print('wrote ' + args.out)
    else:
        compare(args)


if __name__ == '__main__':
    main()
