# Reference model tests

import dqb_model as m


def test_heads_start_at_queue_region_and_wrap():
    model = m.run_stream([(3, 64 * 8)], bundle_size=4)
    addresses = [read.address for read in model.issued]
    assert addresses == [(3 << 24) + 64 * (3 + i) for i in range(8)]
    assert [read.channel for read in model.issued] == [(3 + i) % 8 for i in range(8)]

    last = (3 << 24) | (((1 << 18) - 1) << 6)
    assert m.advance(last) == 3 << 24


def test_balance_saturates_and_sets_status():
    model = m.Batcher()
    model.write(m.CTRL, 0x0000FF08)
    model.chan_down = 0
    for _ in range(257):
        model.grant(9, 0xFFFF)
    assert model.balance[9] == m.BALANCE_MAX
    assert model.read(m.STATUS)[0] & 0x2
    model.write(m.STATUS, 0x2)
    assert not model.read(m.STATUS)[0] & 0x2


def test_same_queue_grants_on_consecutive_cycles():
    stream = [(5, 100), (9, 50), (5, 30), (9, 14), (5, 62)]
    model = m.run_stream(stream, bundle_size=1)
    counts = model.reads_per_queue()
    assert counts[5] == 3
    assert counts[9] == 1
    assert model.balance[5] == 0 and model.balance[9] == 0


def test_bundle_reads_follow_credit_rule():
    stream = [(q, 64 * (q % 13) + 17) for q in range(0, 1024, 7)]
    for size in (1, 2, 4, 8):
        model = m.run_stream(stream, bundle_size=size)
        assert model.reads_per_queue() == m.expected_reads(stream, size)
        for queue, amount in stream:
            reads = model.reads_per_queue()[queue]
            assert m.credit_conserved(amount, reads, size)


def test_disabled_channel_reads_drop():
    model = m.Batcher()
    model.write(m.CTRL, (0xFF & ~(1 << 2)) << 8 | 1)
    model.grant(40, 64 * 16)
    model.drain()
    assert model.drops[2] == 2
    assert all(read.channel != 2 for read in model.granules())
    assert len(model.granules()) == 14


def test_register_map():
    model = m.Batcher()
    assert model.read(m.CTRL) == (0xFF04, False)
    model.write(m.CTRL, 0)
    assert model.read(m.CTRL)[0] & 0xF == 1
    model.write(m.CTRL, 0xFFFFFFFF)
    assert model.read(m.CTRL)[0] == 0x3FF08
    assert model.read(0x00C) == (0, True)
    assert model.write(0x100, 1) is True
    model.preset()
    assert model.read(m.CTRL)[0] == m.CTRL_DEFAULT


def test_throughput_bounds():
    assert m.single_queue_rate(4) == 0.5
    assert m.single_queue_rate(8) == 1.0
    assert m.output_bound(range(0, 128, 4), 1) == 0.5
    assert m.output_bound(range(64), 2) == 1.0


def test_bank_conflicts_of_queues_in_step():
    # Queues whose heads sit at one granule of their regions keep in step
    # and meet on one bank of each channel
    in_step = m.round_robin_stream([128 * i for i in range(8)], 4, 40, [0] * 8)
    apart = m.round_robin_stream([8 * i + 1 for i in range(8)], 4, 40, [0] * 8)
    assert m.dispatch_rate(in_step) < 0.95
    assert m.dispatch_rate(apart) > 0.99


def test_start_offsets_spread_queues_over_channels_and_banks():
    queues = [3 + 21 * i for i in range(48)]
    spread = m.round_robin_stream(queues, 4, 20, [0] * 48)
    assert m.dispatch_rate(spread) > 0.99


def drop_reads(model, channel, count):
    # Queue q starts on channel q[2:0], so each fresh queue gives one read of the channel
    for step in range(count):
        model.grant(channel + m.CHANNELS * step, m.READ_BYTES)
        model.drain()


def test_drops_saturate_and_hold():
    model = m.Batcher()
    model.write(m.CTRL, (0xFF & ~(1 << 2)) << 8 | 1)
    model.drops[2] = m.DROPS_MAX - 3

    # Count exactly below all ones
    drop_reads(model, 2, 2)
    assert model.read(m.DROPS_BASE + 8) == (m.DROPS_MAX - 1, False)

    # Reach all ones and hold there
    drop_reads(model, 2, 4)
    assert model.read(m.DROPS_BASE + 8) == (m.DROPS_MAX, False)
    drop_reads(model, 2, 3)
    assert model.read(m.DROPS_BASE + 8) == (m.DROPS_MAX, False)
    assert all(model.read(m.DROPS_BASE + 4 * n)[0] == 0 for n in range(m.CHANNELS) if n != 2)


def test_grants_ignored_saturate_and_hold():
    model = m.Batcher()
    model.in_reset = True
    model.grants_ignored = m.GRANTS_IGNORED_MAX - 3

    # Count exactly below all ones
    model.grant(7, 64)
    model.grant(7, 64)
    assert model.read(m.GRANTS_IGNORED) == (m.GRANTS_IGNORED_MAX - 1, False)

    # Reach all ones and hold there
    for _ in range(5):
        model.grant(7, 64)
    assert model.read(m.GRANTS_IGNORED) == (m.GRANTS_IGNORED_MAX, False)
    assert model.balance[7] == 0

    # Ignore grants out of reset
    model.in_reset = False
    model.grant(7, 64)
    assert model.read(m.GRANTS_IGNORED) == (m.GRANTS_IGNORED_MAX, False)
    assert model.balance[7] == 64


def test_block_reset_clears_saturated_counters():
    model = m.Batcher()
    model.write(m.CTRL, (0xFF & ~(1 << 5)) << 8 | 1)
    model.drops[5] = m.DROPS_MAX
    model.grants_ignored = m.GRANTS_IGNORED_MAX
    drop_reads(model, 5, 2)
    assert model.read(m.DROPS_BASE + 20)[0] == m.DROPS_MAX

    # Clear both counters
    model.reset()
    assert model.read(m.GRANTS_IGNORED) == (0, False)
    assert model.read(m.DROPS_BASE + 20) == (0, False)

    # Count again from 0
    model.in_reset = True
    model.grant(3, 64)
    model.in_reset = False
    drop_reads(model, 5, 3)
    assert model.read(m.GRANTS_IGNORED)[0] == 1
    assert model.read(m.DROPS_BASE + 20)[0] == 3


def test_presetn_keeps_saturated_counters():
    model = m.Batcher()
    model.drops[1] = m.DROPS_MAX
    model.grants_ignored = m.GRANTS_IGNORED_MAX
    model.preset()
    assert model.read(m.DROPS_BASE + 4)[0] == m.DROPS_MAX
    assert model.read(m.GRANTS_IGNORED)[0] == m.GRANTS_IGNORED_MAX
