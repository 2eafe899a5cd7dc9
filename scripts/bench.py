#!/usr/bin/env python3
# ==============================================================
# bench.py   Build the top-level bench and run its entries
# ==============================================================

"""python3 scripts/bench.py --bench design.json --rtl rtl --out build/bench

Builds the bench of a design description's bench section in Verilator with
the RTL of one folder, then runs every plusargs entry from the project's
root with +period_ns of the first clock added last. A run passes when its
last line is BENCH PASS and no line holds BENCH FAIL or an error. A run
named in --expect-fail passes only when it ends in BENCH FAIL instead."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
SRAM_MODELS = ['1P_256x16_c2_bm_bist', '1P_256x32_c2_bm_bist', '1P_256x48_c2_bm_bist',
               '1P_256x64_c2_bm_bist', '2P_256x32_c2_bm_bist', '1P_core_behavioral_bm_bist',
               '2P_core_behavioral_bm_bist_ideal']
BUILD_THREADS = 4


def run_name(plusargs):
    return ','.join(arg.lstrip('+') for arg in plusargs.split())


def rtl_files(folder):
    """The package first, then every other source of the folder in name order."""
    names = sorted(name for name in os.listdir(folder) if name.endswith('.sv'))
    if 'xcd_pkg.sv' not in names:
        sys.exit('bench: %s holds no xcd_pkg.sv' % folder)
    names.remove('xcd_pkg.sv')
    return [os.path.join(folder, name) for name in ['xcd_pkg.sv'] + names]


def model_files():
    files = [os.path.join(KIT, 'sg13g2_stdcell', 'verilog', name)
             for name in ('sg13g2_stdcell.v', 'sg13g2_udp.v')]
    files += [os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_%s.v' % name) for name in SRAM_MODELS]
    return files


# --------------------------------------------------------------
# Build
# --------------------------------------------------------------
def build(bench, rtl, out):
    sources = rtl_files(rtl) + model_files() + bench['files']
    for path in sources:
        if not os.path.isfile(path):
            sys.exit('bench: missing source %s' % path)
    command = ['verilator', '--binary', '--timing', '--timescale', bench.get('timescale') or '1ns/1ps',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-TIMESCALEMOD',
               '--top-module', bench['top'], '-j', str(BUILD_THREADS),
               '--Mdir', os.path.join(out, 'obj'), '-o', bench['top']]
    command += ['-D' + define for define in bench.get('defines') or []]
    command += ['+incdir+' + folder for folder in bench.get('inc') or []]
    command += sources

    # Rebuilt only when the command or a source changes
    digest = hashlib.sha256(' '.join(command).encode())
    include_files = [os.path.join(folder, name) for folder in bench.get('inc') or []
                     for name in sorted(os.listdir(folder))]
    for path in sources + include_files:
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    stamp = os.path.join(out, 'build.stamp')
    binary = os.path.join(out, 'obj', bench['top'])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print('bench: build of %s is current' % rtl)
        return binary

    print('bench: building with %s' % rtl, flush=True)
    started = time.time()
    with open(os.path.join(out, 'build.log'), 'w') as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(os.path.join(out, 'build.log')) as log:
            print(''.join(log.readlines()[-30:]))
        sys.exit('bench: build failed, see %s' % os.path.join(out, 'build.log'))
    with open(stamp, 'w') as handle:
        handle.write(digest.hexdigest())
    print('bench: built in %.0f s' % (time.time() - started))
    return binary


# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
def run_entry(binary, plusargs, period, limit, log_path):
    command = [binary] + plusargs.split() + ['+period_ns=%s' % period]
    started = time.time()
    timed_out = False
    with open(log_path, 'w') as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code, timed_out = -1, True
    seconds = time.time() - started
    with open(log_path, errors='replace') as log:
        lines = [line.rstrip('\n') for line in log if not line.startswith('- ')]
    failure = next((line for line in lines if 'BENCH FAIL' in line), None)
    errors = [line for line in lines if line.startswith('%Error') or '$error' in line]
    if timed_out:
        verdict = 'timed out after %d s' % limit
    elif failure:
        verdict = failure.strip()
    elif errors or code != 0:
        verdict = 'exit %d %s' % (code, errors[0] if errors else '')
    elif lines and lines[-1] == 'BENCH PASS':
        verdict = 'BENCH PASS'
    else:
        verdict = 'no BENCH PASS at the end'
    figures = [line for line in lines if line.startswith('FIGURE ')]
    return seconds, verdict, bool(failure) and not timed_out, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--bench', required=True, help='JSON file of a bench section')
    parser.add_argument('--rtl', required=True, help='folder of the RTL sources')
    parser.add_argument('--out', required=True, help='build and log folder')
    parser.add_argument('--design', default='design.json', help='design description giving the first clock')
    parser.add_argument('--only', nargs='*', default=[], help='run names to run, e.g. test=escapes')
    parser.add_argument('--expect-fail', nargs='*', default=[], help='run names that must end in BENCH FAIL')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    with open(args.bench) as handle:
        bench = json.load(handle)
    bench = bench.get('bench', bench)
    with open(args.design) as handle:
        period = json.load(handle)['clocks'][0]['period_ns']
    for folder in bench.get('data') or []:
        if not os.path.isdir(folder):
            sys.exit('bench: missing data folder %s' % folder)
    os.makedirs(args.out, exist_ok=True)
    binary = build(bench, args.rtl, args.out)

    entries = bench['plusargs']
    if args.only:
        entries = [entry for entry in entries
                   if run_name(entry) in args.only or run_name(entry).split(',')[0] in args.only]
    # A stuck run is stopped well past the bench's own bound, which is reported
    limit = 3 * int(bench.get('seconds') or 20)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for entry in entries:
            log_path = os.path.join(args.out, run_name(entry).replace('/', '_') + '.log')
            futures[entry] = pool.submit(run_entry, binary, entry, period, limit, log_path)
        results = {entry: futures[entry].result() for entry in entries}

    passed = failed = 0
    for entry in entries:
        seconds, verdict, bench_fail, figures = results[entry]
        name = run_name(entry)
        short = name.split(',')[0]
        if name in args.expect_fail or short in args.expect_fail:
            ok = bench_fail
            label = 'FAILS' if ok else 'PASSES'
        else:
            ok = verdict == 'BENCH PASS'
            label = 'PASS' if ok else 'FAIL'
        passed += ok
        failed += not ok
        slow = '  over %s s' % bench.get('seconds') if seconds > (bench.get('seconds') or 20) else ''
        print('%-6s %-40s %5.1f s%s  %s' % (label, name, seconds, slow, verdict))
        for figure in figures:
            print('       %s' % figure)
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == '__main__':
    main()
