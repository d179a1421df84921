import pathlib
import re
import sys

SOURCE = pathlib.Path(__file__).resolve().parents[3] / 'rtl' / 'loop_sequencer.sv'

SREAD = {'state_read', 'offset', 'offset_mode', 'region'}
SWRITE = {'state_write', 'offset', 'state_source', 'offset_mode', 'region'}
FIELDS = {
    'op': set(),
    'go': {'branch', 'target'},
    'done': {'branch', 'target'},
    'finish_frame': {'branch', 'target', 'release_frame'},
    'sread': SREAD, 'sread_mode': SREAD, 'fread': SREAD, 'eread': SREAD, 'resume_read': SREAD,
    'swrite': SWRITE, 'swrite_mode': SWRITE, 'fwrite': SWRITE, 'ewrite': SWRITE, 'resume_write': SWRITE,
    'dread': SREAD, 'dwrite': SWRITE,
    'pair': SWRITE | {'read_a', 'read_b'},
    'cread': {'config_read', 'config_offset', 'config_indexed'},
    'cread_index': {'config_read', 'config_offset', 'config_indexed'},
    'rwrite': {'reg_write', 'reg_address', 'reg_source'},
    'mul': {'read_a', 'read_b', 'mac', 'mb_source', 'mac_negate', 'negate_flag'},
    'mulk': {'read_a', 'mac', 'mb_source'},
    'squares': {'mac', 'mb_source', 'square', 'negate_late', 'negate_flag', 'index_op', 'repeat_mode', 'count'},
    'acc': {'acc_op', 'acc_sign'},
    'round': {'acc_op', 'acc_sign'},
    'shift': {'acc_op', 'acc_sign', 'repeat_mode', 'count'},
    'input_shift': {'acc_op', 'acc_sign', 'repeat_mode', 'count'},
    'repeated': {'repeat_mode', 'count'},
    'settle': {'repeat_mode', 'count'},
    'flag': {'flag'},
    'ixop': {'index_op', 'count'},
    'ctxop': {'context_op'},
    'sec': {'secondary', 'pilot'},
    'load': {'message_load', 'message_state'},
    'load_and_send': {'message_load', 'message_state', 'send'},
    'send': {'send'},
    'push': {'push', 'push_source', 'push_last'},
    'waiting': {'wait_for'},
    'cordic_load': {'cordic'},
    'divide': {'divider'},
    'negate_by': {'negate_flag'},
    'anchor_load': {'carry_field', 'carry_state'},
    'anchor_load_index': {'carry_indexed'},
    'anchor': {'carry_op'},
    'anchor_wait': {'carry_wait'},
    'secondary_step': set(),
}


def steps(text):
    """Yields (label, expression) for every case item of the two program functions."""
    for name in ('secondary_step', 'microcode'):
        start = text.index(f'function automatic uop_t {name}(')
        end = text.index('endfunction', start)
        body = text[start:end]
        pattern = rf'^\s*([^:\n]*?):\s*(?:return|{name}\s*=)\s+(.*?);'
        for match in re.finditer(pattern, body, re.S | re.M):
            yield f'{name} {match.group(1).strip()}', match.group(2)


def calls(expression):
    """Top-level builder names of an expression joined by |."""
    names, depth, token = [], 0, ''
    for char in expression:
        if char == '(':
            if depth == 0:
                names.append(token.strip().lstrip('|').strip())
            depth += 1
        elif char == ')':
            depth -= 1
            token = ''
        elif depth == 0:
            token = token + char if char != '|' else ''
    return names


def check(text):
    problems = []
    count = 0
    for label, expression in steps(text):
        count += 1
        seen = {}
        for name in calls(expression):
            if name not in FIELDS:
                problems.append(f'{label}: unknown builder {name}')
                continue
            for field in FIELDS[name]:
                if field in seen:
                    problems.append(f'{label}: {seen[field]} and {name} both set {field}')
                seen[field] = name
    if count < 100:
        problems.append(f'only {count} steps found, the parser lost the program')
    return problems


def main():
    problems = check(SOURCE.read_text() if len(sys.argv) < 2 else pathlib.Path(sys.argv[1]).read_text())
    for problem in problems:
        print(problem)
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
