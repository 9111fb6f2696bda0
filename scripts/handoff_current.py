#!/usr/bin/env python3
"""Fail when a layout stage under the given targets would run again, before make starts it.

Each stage of the layout has a content stamp, rewritten when the hash of its inputs changes. The stamps of the
targets are recomputed from make's dry run and compared with the ones on disk, without writing any of them.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--make', default='make')
    parser.add_argument('--allow', default='views.stamp', help='stamps that may change: only views follow them')
    parser.add_argument('--record', help='write the stages that changed to this file and pass')
    parser.add_argument('targets', nargs='+')
    args = parser.parse_args()

    environment = dict(os.environ)
    for name in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL'):
        environment.pop(name, None)
    dry = subprocess.run(shlex.split(args.make) + ['-n', '--no-print-directory'] + args.targets,
                         capture_output=True, text=True, env=environment)
    if dry.returncode != 0:
        sys.exit(f'handoff current: the dry run of {" ".join(args.targets)} failed:\n{dry.stderr}')
    stamps = []
    for line in dry.stdout.splitlines():
        match = re.match(r'sha256sum (.+) \| sha256sum > (\S+)\.new$', line)
        if match:
            stamps.append((match.group(2), match.group(1)))
    if not stamps:
        sys.exit('handoff current: the dry run lists no stamp, so nothing can be compared')

    changed = []
    for stamp, inputs in stamps:
        files = [name for name in shlex.split(inputs) if name != 'FORCE']
        missing = [name for name in files if not os.path.isfile(name)]
        if missing or not os.path.isfile(stamp):
            changed.append(f'{stamp} (missing: {" ".join(missing) or stamp})')
            continue
        first = subprocess.run(['sha256sum'] + files, capture_output=True, text=True, check=True).stdout
        digest = subprocess.run(['sha256sum'], input=first, capture_output=True, text=True, check=True).stdout
        if digest != open(stamp).read() and not stamp.endswith(args.allow):
            changed.append(stamp)
    if args.record:
        with open(args.record, 'w') as handle:
            handle.write(''.join(f'{stamp}\n' for stamp in changed))
        print(f'handoff current: {len(changed)} of {len(stamps)} stamps changed, taken as built: {args.record}')
        return
    if changed:
        sys.exit('handoff current: the inputs of these layout stages changed, and handoff does not run the flow: '
                 + ', '.join(changed) + '. Remake the views, or set HANDOFF_AS_BUILT=1 to take them as they stand.')
    print(f'handoff current: {len(stamps)} stamps of {" ".join(args.targets)} match their inputs')


if __name__ == '__main__':
    main()
