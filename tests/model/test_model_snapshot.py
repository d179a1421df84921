from model import snapshot


def test_byte_holds_i_high_q_low():
    assert snapshot.sample_byte(0xA, 0x3) == 0xA3


def test_sdram_word_order():
    memory = bytes([0x12, 0x34, 0x56, 0x78])
    assert snapshot.sdram_words(memory) == [0x1234, 0x5678]


def test_read_word_first_sample_high():
    memory = bytes(range(16))
    assert snapshot.read_words(memory, 1, 2) == [0x04050607, 0x08090A0B]


def test_capture_length_in_blocks():
    codes = list(range(16)) * 4
    assert len(snapshot.capture_bytes(codes, codes, 1)) == 32
    assert len(snapshot.capture_bytes(codes, codes, 3)) == 64


def test_location_fields():
    assert snapshot.sdram_location((5 << 11) | (2 << 9) | 17) == (5, 2, 17)


def test_whole_memory_is_two_million_blocks():
    assert snapshot.MAX_BLOCKS == 2_097_152
