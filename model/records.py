MASK32 = (1 << 32) - 1

TYPE_DUMP = 1
TYPE_TIC = 2
TYPE_MARKER = 3
TYPE_RELEASE = 4          # dump buffer only, never a record

DUMP_FRAME_WORDS = 19
DUMP_RECORD_WORDS = 11
TIC_FRAME_WORDS = 3
TIC_WORDS = 8
MARKER_WORDS = 3
RELEASE_WORDS = 3

FLAG_OVERRUN = 1 << 5
FLAG_APPLIED = 1 << 6     # dump frame: the update due at its boundary was applied
FLAG_LOST = 1 << 7


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def header(kind, channel, length, index, flags):
    return (kind << 28) | ((channel & 0x1F) << 23) | (length << 16) | ((index & 0xFF) << 8) | (flags & 0xFF)


def _count_words(count, high_bits=0):
    return [count & MASK32, ((count >> 32) & 0xFFFF) | high_bits]


def _frame_flags(frame):
    return ((FLAG_OVERRUN if frame.get('overrun') else 0) | (FLAG_APPLIED if frame.get('applied') else 0)
            | (FLAG_LOST if frame.get('lost') else 0))


def _tic_body(frame):
    words = _count_words(frame['count'], (frame['chip'] & 0x3FFF) << 16)
    words += [frame['cfrac'] & MASK32, frame['sub_phase'] & MASK32, frame['sub_cycles'] & MASK32,
              frame['carr_phase'] & MASK32, frame['carr_cycles'] & MASK32]
    return words


def frame_words(frame):
    kind = frame['type']
    if kind == 'dump':
        words = [header(TYPE_DUMP, frame['channel'], DUMP_FRAME_WORDS, frame['index'], _frame_flags(frame))]
        words += _count_words(frame['count'])
        words += [value & MASK32 for value in frame['acc']]
        return words
    if kind == 'tic':
        return ([header(TYPE_TIC, frame['channel'], TIC_FRAME_WORDS, frame['index'], _frame_flags(frame))]
                + _count_words(frame['count']))
    if kind == 'marker':
        return [header(TYPE_MARKER, 0, MARKER_WORDS, 0, 0)] + _count_words(frame['count'],
                                                                          (frame.get('lost_tics', 0) & 0xFFFF) << 16)
    if kind == 'release':
        return [header(TYPE_RELEASE, 0, RELEASE_WORDS, 0, 0), frame['frozen'] & MASK32, frame['advance'] & MASK32]
    raise ValueError(f'unknown frame type {kind!r}')


def dump_record(frame, flags, sec_a, sec_b):
    sec_a = 0xFF if sec_a is None else sec_a & 0xFF
    sec_b = 0xFF if sec_b is None else sec_b & 0xFF
    words = [header(TYPE_DUMP, frame['channel'], DUMP_RECORD_WORDS, frame['index'], flags)]
    words += _count_words(frame['count'], (sec_a << 16) | (sec_b << 24))
    words += [value & MASK32 for value in frame['acc'][:8]]
    return words


def tic_record(frame, flags):
    return [header(TYPE_TIC, frame['channel'], TIC_WORDS, frame['index'], flags)] + _tic_body(frame)


def marker_record(count, dropped):
    return [header(TYPE_MARKER, 0, MARKER_WORDS, 0, 0)] + _count_words(count, (dropped & 0xFFFF) << 16)


def _parse_one(words):
    first = words[0]
    kind = first >> 28
    length = (first >> 16) & 0x7F
    item = {'channel': (first >> 23) & 0x1F, 'index': (first >> 8) & 0xFF, 'flags': first & 0xFF,
            'length': length}
    count = words[1] | ((words[2] & 0xFFFF) << 32)
    item['count'] = count
    if kind == TYPE_DUMP and length == DUMP_FRAME_WORDS:
        item.update(type='dump', overrun=bool(first & FLAG_OVERRUN), applied=bool(first & FLAG_APPLIED),
                    lost=bool(first & FLAG_LOST),
                    acc=[signed32(word) for word in words[3:19]])
    elif kind == TYPE_DUMP and length == DUMP_RECORD_WORDS:
        sec_a = (words[2] >> 16) & 0xFF
        sec_b = (words[2] >> 24) & 0xFF
        item.update(type='dump', sec_a=sec_a, sec_b=sec_b,
                    prompts=[signed32(word) for word in words[3:11]])
    elif kind == TYPE_TIC and length == TIC_FRAME_WORDS:
        item.update(type='tic', overrun=bool(first & FLAG_OVERRUN))
    elif kind == TYPE_TIC and length == TIC_WORDS:
        item.update(type='tic', overrun=bool(first & FLAG_OVERRUN), chip=(words[2] >> 16) & 0x3FFF,
                    cfrac=words[3], sub_phase=words[4], sub_cycles=signed32(words[5]),
                    carr_phase=words[6], carr_cycles=signed32(words[7]))
    elif kind == TYPE_MARKER and length == MARKER_WORDS:
        item.update(type='marker', dropped=(words[2] >> 16) & 0xFFFF)
    else:
        raise ValueError(f'bad header {first:08x}')
    return item


def parse_records(words):
    items = []
    position = 0
    words = [int(word) & MASK32 for word in words]

    # Zero words are what the queue shifts out when empty, never a header.
    while position < len(words):
        if words[position] == 0:
            position += 1
            continue
        length = (words[position] >> 16) & 0x7F
        if length < 3 or position + length > len(words):
            raise ValueError(f'truncated or bad record at word {position}')
        items.append(_parse_one(words[position:position + length]))
        position += length
    return items
