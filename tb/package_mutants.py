#!/usr/bin/env python3
# ============================================================================
# package_mutants.py  One-line mutants of the RTL package's port formats
# ============================================================================

# Usage: python3 tb/package_mutants.py [--jobs 4] [--out DIR] [--tb DIR] [--only NAME,NAME]
# --tb takes the bench from another folder, and --only limits the mutants
# to the constants named.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

PACKAGE = 'rtl/c2c_pkg.sv'

CONSTANT = re.compile(
    r"^(\s*localparam (?:int|logic \[\d+:0\]) )([A-Z][A-Z0-9_]*)(\s*=\s*)"
    r"(\d+'h[0-9A-Fa-f]+|\d+'d\d+|\d+)(;.*)$", re.S)

# Field positions of the flits and slots, the slot width, codes, register
# offsets and error flags. The flit widths and the sizes at the head of the
# package are left out, since a port one bit wider is padded where the
# bench connects it and shows only in the block's pins.
SELECTED = re.compile(
    r"^(REQ|RSP|SNP|DAT)_\w+_(LSB|BIT)$|^SLOT_|^DAT_ACK_|^OP_"
    r"|^RSP_(?!W$)[A-Z]+$|^DAT_(?!W$)[A-Z]+$|^REG_|^ERR_(?!BITS$)")

RUN_SECONDS = 300


def shifted(value, step):
    if "'h" in value:
        width, digits = value.split("'h")
        number = int(digits, 16) + step
        return None if number < 0 else f"{width}'h{number:X}"
    if "'d" in value:
        width, digits = value.split("'d")
        number = int(digits) + step
        return None if number < 0 else f"{width}'d{number}"
    number = int(value) + step
    return None if number < 0 else str(number)


def mutants(root):
    lines = open(os.path.join(root, PACKAGE)).read().splitlines(True)
    rtl = []
    for folder in ('rtl', 'rtl/lib'):
        for name in sorted(os.listdir(os.path.join(root, folder))):
            path = os.path.join(folder, name)
            if name.endswith('.sv') and path != PACKAGE:
                rtl.append(open(os.path.join(root, path)).read())
    found, unread = [], []
    for index, line in enumerate(lines):
        match = CONSTANT.match(line)
        if not match or not SELECTED.match(match.group(2)):
            continue
        name, value = match.group(2), match.group(4)
        # A constant read nowhere else can change no output
        others = ''.join(lines[:index] + lines[index + 1:]) + ''.join(rtl)
        if not re.search(r'\b' + name + r'\b', others):
            unread.append(name)
            continue
        for step in (-1, 1):
            new = shifted(value, step)
            if new is None:
                continue
            text = match.group(1) + name + match.group(3) + new + match.group(5)
            found.append((index, name, value, new, text, f'{name}{step:+d}'))
    return lines, found, unread


def verilate(work, root, tb, files, bench_files, package_text):
    os.makedirs(os.path.join(work, 'src'))
    shutil.copytree(os.path.join(root, 'rtl'), os.path.join(work, 'src', 'rtl'))
    shutil.copytree(tb, os.path.join(work, 'src', 'tb'))
    open(os.path.join(work, 'src', PACKAGE), 'w').write(package_text)

    # Paths relative to the work folder, so that equal designs give equal
    # generated models
    sources = ['src/' + f for f in files]
    sources += ['src/tb/' + os.path.basename(f) if f.startswith('tb/') else 'src/' + f
                for f in bench_files]
    command = ['verilator', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD',
               '-Wno-ZERODLY', '--Mdir', 'obj', '--cc', '--main', '--exe', '--prefix', 'Vbench',
               '--top-module', 'c2c_gateway_tb', '-o', 'bench', '--x-initial', 'unique',
               '--x-assign', 'unique', '-Isrc/tb', '-Isrc/rtl',
               os.path.join(root, 'check/clock_gate.v')] + sources
    with open(os.path.join(work, 'build.log'), 'w') as log:
        return subprocess.run(command, cwd=work, stdout=log,
                              stderr=subprocess.STDOUT).returncode == 0


def compile_model(work):
    with open(os.path.join(work, 'build.log'), 'a') as log:
        return subprocess.run(['make', '-s', '-C', 'obj', '-f', 'Vbench.mk', '-j', '4',
                               'OPT_FAST=-O0', 'OPT_GLOBAL=-O0'], cwd=work, stdout=log,
                              stderr=subprocess.STDOUT).returncode == 0


def model_sources(work):
    obj = os.path.join(work, 'obj')
    return {name: open(os.path.join(obj, name), 'rb').read() for name in sorted(os.listdir(obj))
            if name.endswith(('.cpp', '.h'))}


def run_all(work, runs):
    """Runs until the first that fails: ('fail', run, line), ('pass',), or ('error', why)."""
    for plusargs in runs:
        log = os.path.join(work, 'run.' + re.sub(r'[^a-z0-9]+', '_', plusargs) + '.log')
        try:
            result = subprocess.run([os.path.join(work, 'obj', 'bench'), '+verilator+seed+1']
                                    + plusargs.split() + ['+period_ns=0.943'], cwd=work,
                                    capture_output=True, text=True, errors='replace',
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return ('error', f'{plusargs}: no verdict in {RUN_SECONDS} s')
        open(log, 'w').write(result.stdout + result.stderr)
        verdicts = re.findall(r'^BENCH (PASS|FAIL)', result.stdout, re.M)
        if verdicts == ['FAIL']:
            first = [l for l in result.stdout.splitlines() if 'FAIL' in l][0]
            return ('fail', plusargs, first.strip())
        if verdicts != ['PASS']:
            return ('error', f'{plusargs}: no verdict (exit {result.returncode})')
    return ('pass',)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', default='build/package_mutants')
    parser.add_argument('--tb', default='tb')
    parser.add_argument('--only', default='')
    args = parser.parse_args()

    root = os.getcwd()
    design = json.load(open(os.path.join(root, 'design.json')))
    files, bench_files = design['files'], design['bench']['files']
    runs = design['bench']['plusargs']
    tb = os.path.abspath(args.tb)
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    lines, found, unread = mutants(root)
    if args.only:
        wanted = args.only.split(',')
        missing = [n for n in wanted if n not in [m[1] for m in found]]
        if missing:
            print('FAIL  package mutants: not mutants of a constant that the RTL reads: '
                  + ' '.join(missing))
            return 1
        found = [m for m in found if m[1] in wanted]
        unread = []

    report = [f'bench {args.tb}, {len(runs)} runs, {len(found)} mutants']
    work = os.path.join(out, 'unmutated')
    os.makedirs(work)
    if not (verilate(work, root, tb, files, bench_files, ''.join(lines)) and compile_model(work)):
        print(f'FAIL  package mutants: the unmutated gateway does not build, see {work}/build.log')
        return 1
    unmutated = model_sources(work)
    base = run_all(work, runs)
    if base[0] != 'pass':
        print(f'FAIL  package mutants: the unmutated gateway does not pass: {base[1:]}')
        return 1

    def one(mutant):
        index, name, value, new, text, label = mutant
        work = os.path.join(out, label)
        package = list(lines)
        package[index] = text
        if not verilate(work, root, tb, files, bench_files, ''.join(package)):
            return (name, value, new, 'error', f'build failed, see {work}/build.log')
        # An unchanged model changes only bits that the RTL does not read
        if model_sources(work) == unmutated:
            shutil.rmtree(os.path.join(work, 'obj'), ignore_errors=True)
            return (name, value, new, 'same',
                    'Verilator builds the same model as without the mutant, so no run can differ')
        if not compile_model(work):
            return (name, value, new, 'error', f'build failed, see {work}/build.log')
        outcome = run_all(work, runs)
        shutil.rmtree(os.path.join(work, 'obj'), ignore_errors=True)
        if outcome[0] == 'fail':
            return (name, value, new, 'caught', f'{outcome[1]}: {outcome[2][:120]}')
        if outcome[0] == 'pass':
            return (name, value, new, 'survived', f'all {len(runs)} runs pass')
        return (name, value, new, 'error', outcome[1])

    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for result in pool.map(one, found):
            results.append(result)
            line = f'{result[3]:8}  {result[0]} {result[1]} -> {result[2]}: {result[4]}'
            print(line, flush=True)
            report.append(line)
    for name in unread:
        report.append(f'unread    {name}: read nowhere in the RTL, no output can show it')

    # Every mutant must be caught or leave the model as it is
    caught = sum(r[3] == 'caught' for r in results)
    bad = [r for r in results if r[3] not in ('caught', 'same')]
    summary = (f'{caught} of {len(results)} mutants caught, '
               f'{sum(r[3] == "same" for r in results)} with an unchanged model, '
               f'{sum(r[3] == "survived" for r in results)} survived, '
               f'{sum(r[3] == "error" for r in results)} errors; '
               f'{len(unread)} constants read nowhere in the RTL')
    report.append(summary)
    open(os.path.join(out, 'report.txt'), 'w').write('\n'.join(report) + '\n')
    print(('FAIL' if bad else 'PASS') + '  package mutants: ' + summary)
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
