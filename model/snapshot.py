BLOCK_SAMPLES = 16
MEMORY_BYTES = 1 << 25
MEMORY_WORDS = MEMORY_BYTES // 4
MAX_BLOCKS = MEMORY_BYTES // BLOCK_SAMPLES


def sample_byte(code_i, code_q):
    return ((code_i & 0xF) << 4) | (code_q & 0xF)


def capture_bytes(codes_i, codes_q, length_field):
    """Bytes a capture leaves in memory from its first sample on; length_field is SNAP_LENGTH."""
    count = BLOCK_SAMPLES * ((length_field & (MAX_BLOCKS - 1)) + 1)
    if len(codes_i) < count:
        raise ValueError(f"capture needs {count} samples, got {len(codes_i)}")
    return bytes(sample_byte(i, q) for i, q in zip(codes_i[:count], codes_q[:count]))


def sdram_words(memory):
    """16-bit SDRAM words: sample 2w in bits 15:8, 2w+1 in bits 7:0."""
    return [(memory[2 * w] << 8) | memory[2 * w + 1] for w in range(len(memory) // 2)]


def sdram_location(word_address):
    """(row, bank, column) of a 24-bit SDRAM word address."""
    return (word_address >> 11) & 0x1FFF, (word_address >> 9) & 0x3, word_address & 0x1FF


def read_words(memory, address, count):
    """SNAP_READ words from a 32-bit word address; the stream wraps at the end of the memory."""
    words = []
    for step in range(count):
        base = 4 * ((address + step) % MEMORY_WORDS)
        chunk = memory[base:base + 4] if base + 4 <= len(memory) else bytes(4)
        chunk = chunk + bytes(4 - len(chunk))
        words.append(int.from_bytes(chunk, "big"))
    return words
