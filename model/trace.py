#!/usr/bin/env python3
"""Print a rumur counterexample one line per step: trace.py RUN.log MODEL.m"""
import re
import sys


def constants(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s+([A-Z_]+): (\w+);', line)
        if match and match.group(2).isdigit():
            values[match.group(1)] = int(match.group(2))
    return values


def steps(path):
    text = open(path, errors='replace').read()
    start = text.find('error trace for the error:')
    if start < 0:
        start = text.find('violated:')
    found, state, rule = [], {}, None
    for line in text[start:].splitlines():
        match = re.match(r'(Startstate .*|Rule .*) fired\.', line.strip())
        if match:
            if rule:
                found.append((rule, dict(state)))
            rule = match.group(1)
            continue
        match = re.match(r'\s*([\w\[\]\.]+):(.*)$', line)
        if match and rule:
            state[match.group(1)] = match.group(2)
    if rule:
        found.append((rule, dict(state)))
    return found


def main():
    log, model = sys.argv[1], sys.argv[2]
    c = constants(model)
    wordlines = c['WORDLINES']
    pages = c.get('PAGES_MAX', c.get('PAGES'))
    good = c['BLOCKS'] * wordlines * pages
    dieplanes = c['DIEPLANES']

    def desc(value):
        if value in (None, 'Undefined'):
            return '-'
        d = int(value)
        if d >= good:
            return 'F%d' % (d - good)
        return 'B%dW%dP%d' % (d // (wordlines * pages), (d // pages) % wordlines, d % pages)

    previous = None
    for rule, s in steps(log):
        rule = re.sub(r', d: (\d+)', lambda m: ' ' + desc(m.group(1)), rule)
        match = re.match(r'Rule "clock[^"]*", send: (\d+), done: (\d+), fail: (\w+)', rule)
        if match:
            sent = int(match.group(1))
            rule = 'clock'
            if sent < good:
                rule += ' ' + desc(sent)
            if int(match.group(2)) < dieplanes:
                rule += ' status dp%s%s' % (match.group(2), ' fail' if match.group(3) == 'true' else '')
            if 'entry return' in match.group(0):
                rule += ' return'
        rule = rule.replace('Rule ', '').replace('"', '').replace(' fired', '')

        queue = ' '.join(desc(s.get('queue[%d].desc' % i)) + ('*' if s.get('queue[%d].mark' % i) == 'true' else '')
                         for i in range(int(s.get('queueCount', 0))))
        slots = []
        for key in sorted(set(re.findall(r'slot\[(\w+)\]\.valid', ' '.join(s)))):
            if s.get('slot[%s].valid' % key) == 'true':
                mask = ''.join('1' if s.get('slot[%s].mask[%d]' % (key, p)) == 'true' else '0' for p in range(pages))
                slots.append('B%sW%s:%s' % (s.get('slot[%s].block' % key), s.get('slot[%s].wordline' % key), mask))
        entries = []
        for key in sorted(set(re.findall(r'entry\[(\w+)\]\.state', ' '.join(s)))):
            state = s.get('entry[%s].state' % key, '')
            if state not in ('', 'E_FREE'):
                entries.append('B%sW%s:%s' % (s.get('entry[%s].block' % key), s.get('entry[%s].wordline' % key),
                                              state[2:].lower()))
        planes = ' '.join(s.get('dieplane[%d].state' % i, '')[3:].lower() for i in range(dieplanes))
        line = 'queue[%s] slots[%s] entries[%s] dieplanes[%s]' % (queue, ' '.join(slots), ' '.join(entries), planes)
        if 'answerOut' in s:
            line += ' offer=%s edge=%s pair=%s answer=%s freed=%s' % (
                desc(s.get('offerDesc')) if s.get('offering') == 'true' else '-',
                desc(s.get('edgeDesc')) if s.get('edgeValid') == 'true' else '-',
                desc(s.get('pairDesc')) if s.get('pairValid') == 'true' else '-',
                s.get('answerOut', '').lower().replace('no_answer', '-'),
                '1' if s.get('freedOut') == 'true' else '0')
        else:
            line += ' to-gather[%s]' % ','.join(s.get('toGather[%d]' % i, '').lower()
                                                for i in range(int(s.get('toGatherCount', 0))))
        print('%-36s %s' % (rule, line if line != previous else '"'))
        previous = line


main()
