#!/usr/bin/env python3
"""Put the written reason of each exception of constraints/ above its line in an SDC from write_sdc."""
import argparse
import os
import re
import sys

# Exceptions, the mode's case analysis and the derate of named cells carry a reason; the rest is plain.
KINDS = ('set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path', 'set_case_analysis',
         'set_timing_derate')
OBJECT = re.compile(r'\[get_(?:ports|pins|cells|lib_cells|nets|clocks)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\]\s]+)\s*\]')
LABEL = re.compile(r'^[A-Z0-9 ,/()-]+$')


def fail(message):
    sys.exit(f'handoff_reasons: {message}')


def statements(lines):
    """(line number, text) of each command, with continuation lines joined."""
    text = ''
    first = None
    for number, line in enumerate(lines, 1):
        if first is None:
            first = number
        if line.rstrip().endswith('\\'):
            text += line.rstrip()[:-1] + ' '
            continue
        yield first, text + line.rstrip()
        text = ''
        first = None


def flags(text):
    words = re.sub(r'\[[^\]]*\]', ' ', re.sub(r'\[list ', '[', text)).split()
    return tuple(sorted(word for word in words[1:] if re.match(r'-[a-z_]+$', word)))


def objects(text):
    names = []
    for match in OBJECT.finditer(text):
        names.extend(match.group(1).strip('{}').split())
    return names


def pattern(glob):
    return re.compile('^' + ''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char)
                                    for char in glob) + '$')


GRADE_BLOCK = re.compile(r'^if\s*\{\$grade ne ""\}\s*\{$')


def read_constraints(path, found, grade):
    """Exceptions of an SDC and of the constraint files it sources, each with the comment block above it.
    A block 'if {$grade ne ""} {...}' counts only in a speed grade; an exception in any other block fails."""
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    comment = []
    after_command = False
    owner = None
    blocks = []
    for number, text in statements(open(path).read().splitlines()):
        stripped = text.strip()
        depth = stripped.count('{') - stripped.count('}') if not stripped.startswith('#') else 0
        if stripped.startswith('}') and depth == 0 and 'grade' in blocks:
            fail(f'{path}:{number}: a branch of a speed grade\'s block that this step does not read')
        if depth > 0:
            blocks.append('grade' if GRADE_BLOCK.match(stripped) else 'other')
        elif depth < 0:
            if not blocks:
                fail(f'{path}:{number}: a brace closes no block')
            del blocks[depth:]
        if not stripped:
            comment = []
            owner = None
            continue
        if stripped.startswith('#'):
            if after_command:
                comment = []
            after_command = False
            owner = None
            body = stripped.lstrip('#').strip()
            if not LABEL.match(body):
                comment.append(body)
            continue
        after_command = True
        command = stripped.split()[0]
        # A reason covers the commands of its own kind directly below it, and the variables they take.
        if command == 'set':
            pass
        elif comment and owner is None:
            owner = command
        elif command != owner:
            comment = []
        source = re.match(r'source\s+(\S+)', stripped)
        if source:
            if source.group(1).startswith('constraints/'):
                if blocks:
                    fail(f'{path}:{number}: a constraint file sourced inside a block')
                read_constraints(source.group(1), found, grade)
            continue
        if command not in KINDS or (command == 'set_timing_derate' and not re.search(r'\$\w+|\[get_', stripped)):
            continue
        if any(block != 'grade' for block in blocks):
            fail(f'{path}:{number}: {command} inside a block whose condition this step does not read')
        if blocks and not grade:
            comment = []
            continue
        if not comment:
            fail(f'{path}:{number}: {command} has no written reason above it')
        found.append({'where': f'{path}:{number}', 'command': command, 'flags': flags(stripped),
                      'patterns': [pattern(name) for name in objects(stripped)],
                      'any_object': not objects(stripped), 'reason': list(comment), 'used': False})


def covering(entries, command, option_words, names):
    """The entries that give a written statement its objects; write_sdc joins lines of the same kind."""
    same = [entry for entry in entries if entry['command'] == command and entry['flags'] == option_words]
    if not names:
        return [entry for entry in same if entry['any_object']]
    found = []
    for name in names:
        owners = [entry for entry in same if entry['any_object']
                  or any(glob.match(name) for glob in entry['patterns'])]
        if not owners:
            return []
        found.extend(entry for entry in owners if entry not in found)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--constraints', required=True, help="the mode's SDC in constraints/")
    parser.add_argument('--written', required=True, help='the SDC from write_sdc')
    parser.add_argument('--grade', default='', help='the speed grade, empty for the base configuration')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    entries = []
    read_constraints(args.constraints, entries, args.grade)
    if not os.path.isfile(args.written):
        fail(f'{args.written} is missing')
    lines = open(args.written).read().splitlines()
    if any(re.match(r'\s*source\s', line) or re.search(r'at_mean_arrival|mean_clock_arrival', line)
           for line in lines if not line.startswith('#')):
        fail(f'{args.written} still sources a file or calls a helper')

    starts = {}
    driver_noted = False
    for number, text in statements(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith('#'):
            continue
        command = stripped.split()[0]
        if command == 'set_driving_cell' and not driver_noted:
            starts[number] = ['The driving cell is named without its library, so that the file reads with '
                              'the libraries of any corner.']
            driver_noted = True
        if command not in KINDS or (command == 'set_timing_derate' and not objects(stripped)):
            continue
        names = objects(stripped)
        found = covering(entries, command, flags(stripped), names)
        if not found:
            fail(f'{args.written}:{number}: no reason in {args.constraints} for {stripped[:120]}')
        for entry in found:
            entry['used'] = True
        reasons = []
        for entry in found:
            if entry['reason'] not in reasons:
                reasons.append(entry['reason'])
        starts[number] = [line for reason in reasons for line in reason]

    lost = [entry['where'] for entry in entries if not entry['used']]
    if lost:
        fail(f'write_sdc wrote nothing for {", ".join(lost)}')

    out = []
    for number, line in enumerate(lines, 1):
        for reason in starts.get(number, []):
            out.append(f'# {reason}')
        if line.startswith('set_driving_cell'):
            line = re.sub(r' -library \S+', '', line)
        out.append(line)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    annotated = sum(1 for number in starts if lines[number - 1].split()[0] in KINDS)
    print(f'handoff_reasons: {args.out}: {annotated} statements with their reasons, from {len(entries)} '
          f'in {args.constraints}')


if __name__ == '__main__':
    main()
