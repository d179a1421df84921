from model import engine as system
from model.loop import FLAG_LOST, FLAG_OVERRUN
from model.records import marker_record

CHANNEL = 6
ARM = 1 << 20
TIC_PERIOD = 1000


def address(name, channel=CHANNEL):
    return system.CHANNEL_BLOCK + system.CHANNEL_WORDS * channel + system.CHANNEL_REGISTERS[name]


def start_set(arm=ARM, carr=0x0123_4567):
    return {'ARM_LO': arm, 'ARM_HI': 0, 'CODE_CFG': 400, 'CARR_BASE': carr, 'CODE_BASE': 0xE000_0000,
            'SUB_BASE': 0x1000_0000, 'START_CHIP': 5, 'START_CFRAC': 0, 'START_SUB': 0,
            'START_CARR': 0, 'T_LOSS': 64, 'SEC_CFG': 0}


def engine_with_start(arm=ARM, carr=0x0123_4567):
    engine = system.Engine(TIC_PERIOD)
    for name, value in start_set(arm, carr).items():
        engine.write(0, address(name), value)
    engine.write(0, address('CMD'), system.CMD_START)
    return engine


def tic(count, channel=CHANNEL):
    return {'type': 'tic', 'channel': channel, 'index': 0, 'count': count, 'chip': 0, 'cfrac': 0,
            'sub_phase': 0, 'sub_cycles': 0, 'carr_phase': 0, 'carr_cycles': 0}


def dump(count, index, lost=False, overrun=False):
    return {'type': 'dump', 'channel': CHANNEL, 'index': index, 'count': count, 'acc': [1000] * 16,
            'lost': lost, 'overrun': overrun}


# START REGISTERS WHILE A COMMAND IS PENDING

def test_start_sets_pending_until_the_first_frame_at_its_count():
    engine = engine_with_start()
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING
    engine.handle(tic(ARM))
    assert engine.state_bits(CHANNEL) == 0

    # a restart stays pending through the old run's frames before its count
    restart = ARM + 100_000
    engine.write(0, address('ARM_LO'), restart)
    engine.write(0, address('CMD'), system.CMD_START)
    engine.handle(tic(restart - 1))
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING
    engine.handle(tic(restart + 40))
    assert engine.state_bits(CHANNEL) == 0
    assert engine.refused == 0


def test_start_register_write_while_pending_is_refused_and_counted():
    engine = engine_with_start()
    engine.write(0, address('CARR_BASE'), 0x7777_0000)
    assert engine.regs[CHANNEL]['CARR_BASE'] == 0x0123_4567
    assert engine.refused == 1
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING | system.STATE_REFUSED


def test_every_start_register_refuses_and_no_gain_or_threshold_does():
    engine = engine_with_start()
    for name in sorted(system.START_REGISTERS):
        engine.write(0, address(name), 0x55)
    assert engine.refused == len(system.START_REGISTERS) == 21
    for name in ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL', 'T_LOSS', 'T_SUB', 'T_CARR'):
        engine.write(0, address(name), 0x66)
        assert engine.regs[CHANNEL][name] == 0x66
    assert engine.refused == 21


def test_command_after_a_refused_write_is_refused_once():
    engine = engine_with_start()
    armed = engine.channels[CHANNEL].armed['arm']
    engine.write(0, address('ARM_LO'), ARM + 5000)
    engine.write(0, address('CMD'), system.CMD_STOP)
    assert engine.refused == 2
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING
    assert engine.channels[CHANNEL].armed['arm'] == armed
    assert engine.armed_loops[CHANNEL] is not None

    # the next command is taken, with the set as it stands
    engine.write(0, address('CMD'), system.CMD_STOP)
    assert engine.refused == 2
    assert engine.state_bits(CHANNEL) == 0
    assert engine.armed_stops[CHANNEL] == ARM


def test_command_while_pending_rearms_the_same_set():
    engine = engine_with_start()
    engine.write(0, address('CMD'), system.CMD_START)
    assert engine.refused == 0
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING
    assert engine.armed_loops[CHANNEL][1].carr_base == 0x0123_4567


def test_writes_after_the_run_begins_are_taken():
    engine = engine_with_start()
    engine.handle(tic(ARM + 3))
    engine.write(0, address('CARR_BASE'), 0x7777_0000)
    assert engine.regs[CHANNEL]['CARR_BASE'] == 0x7777_0000
    assert engine.refused == 0


def test_stop_is_not_pending_after_its_write():
    engine = engine_with_start()
    engine.handle(tic(ARM))
    engine.write(0, address('ARM_LO'), ARM + 100_000)
    engine.write(0, address('CMD'), system.CMD_STOP)
    assert engine.state_bits(CHANNEL) == 0
    engine.write(0, address('ARM_LO'), ARM + 200_000)
    assert engine.refused == 0


# TIC RECORDS AND THE RUNNING CHANNEL

def test_tic_that_is_the_first_frame_takes_the_start_and_gives_its_state():
    engine = engine_with_start()
    engine.handle(tic(ARM + 3))
    (record,) = engine.records[CHANNEL]
    assert record[0] >> 28 == 2 and record[0] & 0xFF == 0x19
    assert record[1] == ARM + 3
    # three steps of the code word 0xE000_0000 from chip 5, fraction 0
    assert (record[2] >> 16) & 0x3FFF == 7 and record[3] == 0xA000_0000


def test_tic_of_a_channel_the_engine_has_stopped_writes_no_record():
    engine = engine_with_start()
    engine.handle(tic(ARM))
    engine.write(0, address('ARM_LO'), ARM + 5000)
    engine.write(0, address('CMD'), system.CMD_STOP)
    engine.settle(ARM + 5001)
    assert not engine.loops[CHANNEL].running
    engine.handle(dict(tic(ARM + 6000), overrun=True))
    engine.handle(dump(ARM + 7000, 2))
    assert len(engine.records[CHANNEL]) == 2
    assert engine.records[CHANNEL][-1][0] >> 28 == 1
    assert engine.registers(CHANNEL)['CH_OVERRUNS'] == 1


def test_state_shows_running_and_lock_only_while_the_channel_runs():
    engine = engine_with_start()
    engine.handle(tic(ARM))
    engine.channels[CHANNEL].running = True
    assert engine.registers(CHANNEL)['STATE'] == 0x33
    engine.channels[CHANNEL].running = False
    assert engine.registers(CHANNEL)['STATE'] == 0x00
    engine.write(0, address('CMD'), system.CMD_START)
    assert engine.registers(CHANNEL)['STATE'] == system.STATE_PENDING
    assert set(engine.registers(CHANNEL + 1)) == set(system.READ_ONLY)


def test_loss_threshold_in_force_at_the_run_begin_sets_the_code_indicator():
    engine = engine_with_start()
    engine.write(0, address('T_LOSS'), 4096)
    engine.handle(tic(ARM))
    assert engine.loops[CHANNEL].state['CODE_LI'] == (4096 << 5) >> 4


def test_cmd_zero_and_three_leave_the_refused_bit():
    engine = engine_with_start()
    engine.write(0, address('SEC_CFG'), 3)
    for value in (0, 3):
        engine.write(0, address('CMD'), value)
    assert engine.state_bits(CHANNEL) == system.STATE_PENDING | system.STATE_REFUSED
    assert engine.refused == 1


def test_refused_count_wraps_at_16_bits():
    engine = engine_with_start()
    engine.refused = 0xFFFF
    engine.write(0, address('CODE_CFG'), 1)
    assert engine.refused == 0


# OVERLOAD

def test_lost_dump_sets_record_flag_7_only_where_the_frame_carries_it():
    engine = engine_with_start()
    engine.handle(dump(ARM + 500, 1))
    engine.handle(dump(ARM + 1500, 3, lost=True, overrun=True))
    engine.handle(tic(ARM + 1600))
    first, second, third = engine.records[CHANNEL]
    assert first[0] & FLAG_LOST == 0
    assert second[0] & (FLAG_LOST | FLAG_OVERRUN) == FLAG_LOST | FLAG_OVERRUN
    assert (second[0] >> 8) & 0xFF == 3
    assert third[0] & FLAG_LOST == 0


def test_tics_lost_in_the_read_out_count_in_the_next_markers():
    engine = system.Engine(TIC_PERIOD)
    engine.handle({'type': 'marker', 'count': 1000})
    engine.handle({'type': 'marker', 'count': 4000, 'lost_tics': 2})
    engine.handle({'type': 'marker', 'count': 5000})
    assert engine.markers == [marker_record(1000, 0), marker_record(4000, 2), marker_record(5000, 2)]
    assert engine.dropped == 2
