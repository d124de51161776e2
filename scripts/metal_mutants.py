#!/usr/bin/env python3
# usage: scripts/metal_mutants.py write PATCHED_SOURCE OUT_DIR
#        scripts/metal_mutants.py judge OUT_DIR KNOWN_SURVIVORS

import os
import shutil
import sys

# registers that metal revision 1 adds, written out bit by bit so that one bit can be changed alone
# a clear is an or of terms, and an enable or a read gate is an and of terms
REGISTERS = [
    {
        'file': 'rtl/mc_output_fifo.sv',
        'block': '''  always_ff @(posedge clk) begin
    pred_valid_last <= pred_valid;
  end
''',
        'clock': 'clk',
        'bits': [('pred_valid_last', 'pred_valid_last', 'pred_valid')],
        'clear': [],
        'enable': [],
        'gate': [],
    },
    {
        'file': 'rtl/mc_register_bridge.sv',
        'block': '''  always_ff @(posedge clk) begin
    if (status_load) begin
      wait_hold <= {output_wait, rows_wait};
    end
  end
''',
        'clock': 'clk',
        'bits': [('rows_wait_hold', 'wait_hold[0]', 'rows_wait'), ('output_wait_hold', 'wait_hold[1]', 'output_wait')],
        'clear': [],
        'enable': ['status_load'],
        'gate': [],
    },
    {
        'file': 'rtl/mc_registers.sv',
        'block': '''  always_ff @(posedge pclk) begin
    if (!apb_rst_n | !mc_alive) begin
      copy_wait <= 2'd0;
    end else if (status_capture) begin
      copy_wait <= wait_hold;
    end
  end
''',
        'clock': 'pclk',
        'bits': [('rows_wait_copy', 'copy_wait[0]', 'wait_hold[0]'), ('output_wait_copy', 'copy_wait[1]', 'wait_hold[1]')],
        'clear': ['!apb_rst_n', '!mc_alive'],
        'enable': ['status_capture'],
        'gate': [],
    },
    {
        'file': 'rtl/mc_registers.sv',
        'block': '''  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      revision_prdata <= 3'd0;
    end else begin
      revision_prdata <= (respond & !apb_pwrite & !error) ? revision_data : 3'd0;
    end
  end
''',
        'clock': 'pclk',
        'bits': [
            ('id_read_data', 'revision_prdata[0]', 'revision_data[0]'),
            ('rows_wait_read_data', 'revision_prdata[1]', 'revision_data[1]'),
            ('output_wait_read_data', 'revision_prdata[2]', 'revision_data[2]'),
        ],
        'clear': ['!apb_rst_n'],
        'enable': [],
        'gate': ['respond', '!apb_pwrite', '!error'],
    },
]

CONTROL = 'unchanged'
MUTANTS_FILE = 'mutants.txt'
RESULT_FILE = 'result'
NEVER = "1'b0"
ALWAYS = "1'b1"


def fail(message):
    sys.exit('metal_mutants: ' + message)


def term_name(term):
    return term.lstrip('!')


def invert(term):
    return term[1:] if term.startswith('!') else '!' + term


def join(terms, operator, empty):
    if not terms:
        return empty
    return f' {operator} '.join(terms)


def render_bit(target, value, clear, enable, gate, stuck):
    if stuck is not None:
        return [f"    {target} <= 1'b{stuck};"]
    lines = []
    load = value
    if gate is not None:
        load = f'({join(gate, "&", ALWAYS)}) ? {value} : {NEVER}'
    if clear is not None:
        lines += [f"    if ({join(clear, '|', NEVER)}) begin", f'      {target} <= {NEVER};']
        lines += [f"    end else if ({join(enable, '&', ALWAYS)}) begin" if enable is not None else '    end else begin']
        lines += [f'      {target} <= {load};', '    end']
    elif enable is not None:
        lines += [f"    if ({join(enable, '&', ALWAYS)}) begin", f'      {target} <= {load};', '    end']
    else:
        lines += [f'    {target} <= {load};']
    return lines


def render(register, change):
    lines = [f"  always_ff @(posedge {register['clock']}) begin"]
    for label, target, value in register['bits']:
        terms = {kind: list(register[kind]) if register[kind] else None for kind in ('clear', 'enable', 'gate')}
        stuck = None
        if change and change[0] == label:
            if change[1] == 'stuck':
                stuck = change[2]
            else:
                kind, index, how = change[1:]
                if how == 'inverted':
                    terms[kind][index] = invert(terms[kind][index])
                else:
                    del terms[kind][index]
        lines += render_bit(target, value, terms['clear'], terms['enable'], terms['gate'], stuck)
    lines.append('  end')
    return '\n'.join(lines) + '\n'


def mutants():
    yield CONTROL, None, None
    for register in REGISTERS:
        for label, _, _ in register['bits']:
            for value in (0, 1):
                yield f'{label}-stuck_at_{value}', register, (label, 'stuck', value)
            for kind in ('clear', 'enable', 'gate'):
                for index, term in enumerate(register[kind]):
                    for how in ('inverted', 'dropped'):
                        yield f'{label}-{kind}_{term_name(term)}_{how}', register, (label, kind, index, how)


def write(source, out):
    originals = {}
    for register in REGISTERS:
        path = os.path.join(source, register['file'])
        if not os.path.isfile(path):
            fail(f'{path} not found')
        text = originals.setdefault(register['file'], open(path).read())
        count = text.count(register['block'])
        if count != 1:
            first = register['block'].splitlines()[1].strip()
            fail(f"the register block at '{first}' is found {count} times in {path}, not once")

    names = []
    for name, register, change in mutants():
        folder = os.path.join(out, name)
        shutil.copytree(os.path.join(source, 'rtl'), os.path.join(folder, 'rtl'))
        edited = {}
        for each in REGISTERS:
            if register is None or each is register:
                text = edited.get(each['file'], originals[each['file']])
                edited[each['file']] = text.replace(each['block'], render(each, change))
        for file, text in edited.items():
            if text == originals[file] and register is not None:
                fail(f'mutant {name} leaves {file} unchanged')
            with open(os.path.join(folder, file), 'w') as handle:
                handle.write(text)
        names.append(name)

    with open(os.path.join(out, MUTANTS_FILE), 'w') as handle:
        handle.write('\n'.join(names) + '\n')
    print(f'metal_mutants: {len(names) - 1} mutants and the unchanged rewrite written to {out}')


def read_known(path):
    known = {}
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            fail(f'{path}:{number}: {fields[0]} has no reason')
        known[fields[0]] = fields[1]
    return known


def judge(out, known_path):
    listing = os.path.join(out, MUTANTS_FILE)
    if not os.path.isfile(listing):
        fail(f'no mutants in {out}')
    names = open(listing).read().split()
    known = read_known(known_path)
    problems = []
    rows = []
    for name in names:
        path = os.path.join(out, name, RESULT_FILE)
        runs = []
        if os.path.isfile(path):
            runs = [line.split() for line in open(path) if line.strip()]
        if not runs or any(len(run) != 2 or run[1] not in ('pass', 'fail') for run in runs):
            problems.append(f'{name}: did not run')
            rows.append((name, 'not run', ''))
            continue
        failed = [test for test, outcome in runs if outcome == 'fail']
        if name == CONTROL:
            if failed:
                problems.append(f'{name}: the bit by bit rewrite fails {" ".join(failed)}, so the mutants prove nothing')
            rows.append((name, 'passes' if not failed else 'fails', ' '.join(failed)))
            continue
        if failed:
            rows.append((name, 'caught', ' '.join(failed)))
            if name in known:
                problems.append(f'{name}: listed as a survivor but caught by {" ".join(failed)}')
        elif name in known:
            rows.append((name, 'survived, listed', known[name]))
        else:
            rows.append((name, 'survived', ''))
            problems.append(f'{name}: survived and not listed')
    for name in sorted(set(known) - set(names)):
        problems.append(f'{name}: listed in {known_path} but no such mutant')

    width = max(len(row[0]) for row in rows)
    table = [f'{name:<{width}}  {outcome:<16}  {detail}'.rstrip() for name, outcome, detail in rows]
    with open(os.path.join(out, 'table.txt'), 'w') as handle:
        handle.write('\n'.join(table) + '\n')
    print('\n'.join(table))
    outcomes = [outcome for name, outcome, _ in rows if name != CONTROL]
    caught = outcomes.count('caught')
    not_run = outcomes.count('not run')
    survived = len(outcomes) - caught - not_run
    print(f'metal_mutants: {len(outcomes)} mutants, {caught} caught, {survived} survived, {not_run} not run')
    if len(outcomes) == not_run:
        problems.append('no mutant ran')
    for problem in problems:
        print('metal_mutants: ' + problem)
    if problems:
        sys.exit(1)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == 'write':
        write(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == 'judge':
        judge(sys.argv[2], sys.argv[3])
    else:
        fail('usage: metal_mutants.py write PATCHED_SOURCE OUT_DIR | judge OUT_DIR KNOWN_SURVIVORS')


if __name__ == '__main__':
    main()
