#!/usr/bin/env python3
import argparse
import filecmp
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

from stimulus import (ATTR, CONFIG, EITHER, ERROR, EVENT_BUFFER, EVENT_LOST, EVENT_PARITY, EVENT_THRESHOLD, EVENTS,
                      HASH0, HCLK, ID, INJECT, IRQ_ENABLE, IRQ_SEEN_CLEAR, KEY0, OKAY, OP_ARM, OP_INSTALL, OP_READ_PN,
                      OP_THRESHOLD, PN_READ_HI, PN_READ_LO, ROOT, SALT0, SCI0, SCI1, SOURCE_IRQ, SOURCE_IRQ_SEEN, SSCI,
                      STAGING, STATUS, THRESHOLD_HI, THRESHOLD_LO, THRESHOLD_SA, ERROR_SA, PN_LO, PN_HI, FIRST_START,
                      LATENCY, LINE_BYTE_CYCLES, Association, Run, beat_offsets, msec, word_bytes)

from model import vectors

PN_MAX = msec.PN_MAX
VECTOR_FOLDER = ROOT / "tb" / "vectors"


def settle(run):
    run.after_traffic()


def check_events(run, clear=True):
    run.read_register(EVENTS)
    run.read_register(THRESHOLD_SA)
    run.read_register(ERROR_SA)
    if clear:
        run.clear_events()


def install_set(run, indexes, pn=None):
    associations = {}
    for index in indexes:
        associations[index] = Association(run.rng, pn=pn)
        run.install(index, associations[index])
    run.traffic_after_ahb()
    return associations


# standard vectors through the engine

def run_vectors():
    run = Run("vectors")
    cases = vectors.load(vectors.FIXTURE_DIR, vectors.XPN_FILE)
    frames = []
    for index, case in enumerate(cases):
        association = Association(run.rng)
        association.sa = vectors.vector_sa(case)
        run.install(index, association)
        frames.append((index, case, vectors.figure(case, "frame")))
    run.traffic_after_ahb()
    for index, case, frame in frames:
        pn = vectors.vector_pn(case)
        run.frame(len(frame), index=index, data=frame, pace="full")
        check_annex(case, frame, pn)
    # each frame again, at the next PN and at line pace, and as bypass
    for index, case, frame in frames:
        run.frame(len(frame), index=index, data=frame, pace="line")
    for index, case, frame in frames:
        run.frame(len(frame), protect=False, index=index, data=frame, pace="spread")
    settle(run)
    for index, case, frame in frames:
        run.read_pn(index)
    check_events(run)
    run.finish()
    return run


def check_annex(case, frame, pn):
    # where the vector's SecTAG is the engine's own, the expected bytes are the annex's
    sa = vectors.vector_sa(case)
    tag = msec.sectag(int(case["tci_an"], 16), int(case["sl"], 16), pn, vectors.figure(case, "sci"))
    if case["confidential"] and tag == msec.engine_sectag(frame, sa, pn):
        annex = frame[:12] + tag + vectors.figure(case, "secure_data") + vectors.figure(case, "icv")
        output, _ = msec.protect_frame(frame, sa, pn)
        if output[:-4] != annex:
            raise RuntimeError(f"model differs from IEEE Std 802.1AE {case['name']}")


# sustained traffic, latency and line rate

def run_workload():
    run = Run("workload")
    run.byte_cycles = LINE_BYTE_CYCLES
    install_set(run, [0, 1, 2, 3])
    first = run.frame_count
    plan = []
    for size in [60] * 10 + [61, 93, 95, 100, 54, 60, 61, 93, 95, 100, 54] + list(range(24, 60, 5)):
        plan.append((size, "full", True))
    plan += [(9000, "full", True), (60, "full", True), (93, "full", True)]
    plan += [(60, "line", True), (93, "line", True), (60, "jitter", True), (93, "jitter", True)]
    for size in [400, 1500, 4000]:
        plan.append((size, "line", True))
        plan.append((size, "jitter", True))
    plan += [(9000, "line", True), (61, "full", True), (9000, "jitter", True), (95, "full", True)]
    plan += [(60, "full", False), (1500, "full", False), (93, "line", False), (9216, "full", True)]
    plan += [(60, "full", True)] * 10 + [(93, "spread", True)] * 4

    # a filler frame brings the window to whole cycles, so that rounding its
    # end up to an edge takes nothing from the measured rate
    line_bytes = sum(size + (56 if protect else 24) for size, _, protect in plan)
    whole = LINE_BYTE_CYCLES.denominator
    filler = (-line_bytes - 56) % whole
    while filler < msec.FRAME_MIN:
        filler += whole
    plan += [(filler, "line", True), (93, "spread", True)]

    for number, (size, pace, protect) in enumerate(plan):
        run.frame(size, protect=protect, index=number % 4, pace=pace)
    run.rate_window = (first, run.frame_count - 1)
    if run.instants[first].denominator != 1 or run.instants[-1].denominator != 1:
        raise RuntimeError("workload: rate window does not start and end on an edge")
    settle(run)
    for index in range(4):
        run.read_pn(index)
    check_events(run)
    run.finish()
    return run


# kills, injected parity errors, PN limits

def run_errors():
    run = Run("errors")
    install_set(run, [1, 2, 3, 4])

    # late ingress error, protected and bypass, then clean frames on the same SAs
    run.frame(60, index=1, in_error=True, evidence="late ingress error")
    for size, protect in [(93, True), (1500, True), (24, True), (60, False), (100, False), (31, False)]:
        run.frame(size, protect=protect, index=1, in_error=True)
    for size in [60, 93]:
        run.frame(size, index=1)
    settle(run)
    run.read_pn(1)
    check_events(run)

    # parity of each SA word, planted by the next install
    for bit in range(6):
        index = 10 + bit
        run.install(index, Association(run.rng), inject=1 << bit)
        run.read_register(INJECT)
        run.traffic_after_ahb()
        run.frame(60, index=index, evidence="key parity" if bit == 0 else None)
        run.frame(93, index=index, in_error=bit == 0)
        run.frame(60, protect=False, index=index)
        run.frame(100, index=index)
        settle(run)
        check_events(run)
        run.read_pn(index)
        run.install(index, Association(run.rng))
        run.traffic_after_ahb()
        run.frame(60, index=index)
        settle(run)
        run.read_pn(index)
    check_events(run)

    # delay-buffer parity, data and sideband word, first, middle and last beat
    for word in (0, 1):
        for protect in (True, False):
            for beat in (0, 6, 12):
                run.arm(word, beat)
                run.traffic_after_ahb()
                run.frame(100, protect=protect, index=2)
                run.frame(60, protect=protect, index=2)
                settle(run)
                check_events(run)
    # beat past the end: nothing planted, the arm is dropped
    run.arm(0, 40)
    run.traffic_after_ahb()
    run.frame(100, index=2)
    run.frame(100, index=2)
    settle(run)
    check_events(run)
    # several causes at once
    run.arm(1, 1)
    run.traffic_after_ahb()
    run.frame(61, index=2, in_error=True)
    settle(run)
    run.arm(0, 3)
    run.traffic_after_ahb()
    run.frame(61, index=30, in_error=True)
    settle(run)
    check_events(run)
    run.read_pn(2)

    # PN at its maximum, two frames; one below it, three frames
    run.install(20, Association(run.rng, pn=PN_MAX))
    run.install(21, Association(run.rng, pn=PN_MAX - 1))
    run.traffic_after_ahb()
    for _ in range(2):
        run.frame(60, index=20)
    for _ in range(3):
        run.frame(93, index=21)
    settle(run)
    run.read_pn(20)
    run.read_pn(21)

    # PN word or PN parity word with a parity error, at a high PN, then three frames
    for bit in (4, 5):
        index = 18 + bit
        run.install(index, Association(run.rng, pn=0xFFFF_FFFF_0000_1234 - bit), inject=1 << bit)
        run.traffic_after_ahb()
        for _ in range(3):
            run.frame(60, index=index)
        settle(run)
        run.read_pn(index)
        check_events(run)
    run.read_pn(3)

    # op 3 taken inside an armed frame before its armed beat, the new beat behind or ahead
    for protect in (True, False):
        arm_replaced_in_flight(run, protect, (0, 8), (1, 0), 64)
        arm_replaced_in_flight(run, protect, (1, 8), (0, 20), 200)
    run.finish()
    return run


def arm_replaced_in_flight(run, protect, first, second, follow):
    """op 3 taken inside an armed 200-byte frame at line pace, ahead of its armed beat"""
    run.case(f"rearm beat {second[1]}")
    run.arm(*first)
    run.stage_arm(*second)
    offsets = beat_offsets(25, "line", run.rng)
    start = run.traffic_after_ahb(margin=20)
    run.frame(200, protect=protect, index=2, pace="line", at=start)
    run.arm_in_flight(start, start + offsets[first[1]])

    # the frame's own buffer event, read once it has reached EVENTS and
    # before the next frame's can; its ICV and FCS take up to 8 cycles more
    last = start + offsets[-1] + LATENCY + (5 if protect else 0) + 8
    run.wait_cycle(last + 9 * HCLK)
    run.read_register(EVENTS)
    run.frame(follow, protect=protect, index=2, pace="line")
    run.wait_idle()
    settle(run)
    check_events(run)


# register map, commands, PN reads, thresholds, installs against traffic

def run_install():
    run = Run("install")

    # register access rules
    for address in (SCI0, SCI1, SSCI, ATTR, PN_LO, PN_HI, THRESHOLD_LO, THRESHOLD_HI, IRQ_ENABLE):
        run.write(address, 0xA5C3_0F96 ^ address)
        run.read_register(address)
    run.write(INJECT, 0xFFFF_FFFF)
    run.read_register(INJECT)
    run.write(INJECT, 0)
    run.write(IRQ_ENABLE, 0)
    run.write(KEY0, 0x1234_5678)
    run.read_register(KEY0)
    run.write(ID, 0)
    run.read_register(ID)
    run.write(0x0A0, 0x55)
    run.read(0x0A0, lambda history: 0)
    run.read(0xFFC, lambda history: 0)
    run.write(SCI0, 0x1111_2222, response=ERROR, size=1)
    run.write(SCI0, 0x3333_4444, response=ERROR, size=0)
    run.write(SCI0 + 2, 0x5555_6666, response=ERROR)
    run.read(SCI0 + 1, None, response=ERROR)
    run.read(SCI0, None, response=ERROR, size=3)
    run.write(SCI0, 0x7777_8888, trans=0)
    run.write(SCI0, 0x9999_AAAA, trans=1)
    run.read_register(SCI0)
    for op in (0, 5, 6, 7):
        run.write(0x014, op | 3 << 8, response=ERROR)
    run.read(STATUS, lambda history: 0, compare_mask=0x3)

    # commands while busy
    install_set(run, [5, 6, 7])
    run.install(8, Association(run.rng), wait=False)
    run.command(OP_READ_PN, 5, response=ERROR)
    run.write(SCI0, 0xDEAD_BEEF, response=ERROR)
    run.write(INJECT, 0x3F, response=ERROR)
    run.write(THRESHOLD_LO, 1, response=ERROR)
    run.read(STATUS, lambda history: 1, compare_mask=0x1)
    run.read_register(SCI0)
    run.resolve()
    run.read_register(INJECT)
    for index in (5, 6, 7, 8, 9, 63):
        run.read_pn(index)
    run.traffic_after_ahb()
    for index in (5, 6, 7, 8, 9):
        run.frame(60, index=index)
    settle(run)
    for index in (5, 8, 9):
        run.read_pn(index)

    # threshold event, SA register, interrupt and its clear
    pn = run.histories[0].engine.read_pn(6)
    run.set_threshold(pn + 2)
    run.write(IRQ_ENABLE, EVENT_THRESHOLD)
    run.traffic_after_ahb()
    for _ in range(3):
        run.frame(60, index=6)
    settle(run)
    run.observe(SOURCE_IRQ, lambda history: history.events & history.irq_enable != 0)
    check_events(run, clear=False)
    run.clear_events()
    run.wait_hclk(4)
    run.observe(SOURCE_IRQ, lambda history: 0)
    run.read_register(EVENTS)
    # a killed frame at the threshold raises no event
    run.install(9, Association(run.rng, pn=PN_MAX), inject=0)
    run.set_threshold(PN_MAX)
    run.traffic_after_ahb()
    run.frame(60, index=9)
    settle(run)
    check_events(run)
    # interrupt disabled
    run.write(IRQ_ENABLE, 0)
    pn = run.histories[0].engine.read_pn(6)
    run.set_threshold(pn)
    run.traffic_after_ahb()
    run.frame(60, index=6)
    settle(run)
    run.observe(SOURCE_IRQ, lambda history: 0)
    check_events(run)

    # a clear against a new threshold event, swept over the event's arrival
    run.write(IRQ_ENABLE, EVENT_THRESHOLD)
    for delay in range(0, 48, 2):
        pn = run.histories[0].engine.read_pn(6)
        run.set_threshold(pn)
        run.op(0x0B)
        start = run.traffic_after_ahb(margin=20)
        run.fork(2)
        run.wait_cycle(start - 20)
        run.frame(60, index=6, at=start)
        run.wait_cycle(start + delay)
        run.write(EVENTS, EVENT_THRESHOLD)
        # history 0: the event came before the clear, history 1: with it or after it
        run.histories[1].events |= EVENT_THRESHOLD
        settle(run)
        run.observe(SOURCE_IRQ_SEEN, lambda history: 1)
        run.read_register(EVENTS)
        run.read_register(THRESHOLD_SA)
        run.clear_events()
        run.join()
    run.write(IRQ_ENABLE, 0)

    # installs against frames on the same SA, the first racing frame swept across the command
    for round_number, offset in enumerate((0, 3, 6, 10, 16, 28)):
        index = 5
        run.install(index, Association(run.rng))
        start = run.traffic_after_ahb()
        command = start + 150

        def pair():
            run.frame(60, index=index, pace="line")
            run.frame(60, index=7)
        run.frames_until(command - 60, pair)
        run.wait_cycle(command)
        pending = run.install(index, Association(run.rng), wait=False)
        run.frame(60 + round_number, index=index, at=pending["low"] + offset)
        horizon = run.ahb + 200 + 20 * HCLK
        while run.instant < horizon:
            run.frame(60 + 33 * (round_number % 3), index=7, pace="jitter")
            run.frame(61, index=index)
        run.resolve()
        for _ in range(3):
            run.frame(93, index=index)
        settle(run)
        run.read_pn(index)
        run.read_pn(7)
        run.install(index, Association(run.rng))
        run.join()

    # PN reads and installs swept across the lookup and write-back of a frame
    for step in range(0, 20):
        start = run.frame(60, index=6, at=run.traffic_after_ahb(margin=30))
        run.wait_cycle(start - 14 + step)
        run.read_pn_racing(6, 1)
        settle(run)
        start = run.frame(60, index=7, at=run.traffic_after_ahb(margin=30))
        run.wait_cycle(start - 60 + step)
        run.install(6, Association(run.rng), overlap=True)
        run.frame(61, index=6)
        settle(run)
    run.read_pn(6)
    run.read_pn(7)

    # an install against frames on other SAs only
    start = run.traffic_after_ahb()
    for _ in range(8):
        run.frame(100, index=7, pace="jitter")
    run.wait_cycle(start + 30)
    run.install(6, Association(run.rng), overlap=True)
    settle(run)
    run.read_pn(7)
    run.read_pn(6)
    check_events(run)

    staging_words_while_busy(run)
    run.finish()
    return run


def staging_words_while_busy(run):
    """every staging word written while busy: each write gets ERROR and has no effect, which the reads of the
    readable words and an install of the SA staged before, with no staging write after it, show at the ports"""
    run.case("staging busy")
    staged = Association(run.rng)
    run.stage_sa(staged)
    sa = staged.sa
    values = dict(run.staging)
    for number in range(8):
        values[KEY0 + 4 * number] = word_bytes(sa.key, 4 * number)
    for number in range(4):
        values[HASH0 + 4 * number] = word_bytes(sa.hash_subkey, 4 * number)
    for number in range(3):
        values[SALT0 + 4 * number] = word_bytes(sa.salt, 4 * number)
    words = sorted(values)
    if len(words) != 24:
        raise RuntimeError(f"{run.name}: {len(words)} staging words, not 24")
    # three writes per busy window, each with the complement of the staged word, then STATUS still busy
    for first in range(0, len(words), 3):
        run.command(OP_READ_PN, 6)
        for address in words[first:first + 3]:
            run.write(address, ~values[address], response=ERROR)
        run.read(STATUS, lambda history: 1, compare_mask=0x1)
        run.wait_idle()
        for history in run.histories:
            history.pn_read = history.engine.read_pn(6)
    run.read_register(PN_READ_LO)
    for address in sorted(STAGING):
        run.read_register(address)
    run.install(10, staged, stage=False)
    run.traffic_after_ahb()
    run.frame(60, index=10)
    run.frame(93, index=10)
    settle(run)
    run.read_pn(10)
    check_events(run)


# each reset alone and together, in mid traffic, and the first transfers after it

def mixed_traffic(run, sizes=(200, 60), pace="jitter"):
    number = run.frame_count
    size = sizes[number % len(sizes)]
    run.frame(size, protect=number % 3 != 2, index=1 + number % 2, pace=pace)


def core_reset_in_traffic(run, fall, length, fabric_length=0):
    run.wait_cycle(fall - 30)
    run.frames_until(fall, lambda: mixed_traffic(run))
    run.core_reset(length=length, fall=fall)
    if fabric_length:
        run.wait_cycle(fall + 2)
        run.fabric_reset(length=fabric_length)
        # first cycle after the fabric reset
        run.write(SCI0, 0x2468_ACE0 ^ fall)
        run.read_register(SCI0)
    run.frames_until(fall + length + 300, lambda: mixed_traffic(run))


def run_resets():
    run = Run("resets")
    install_set(run, [1, 2])

    # core reset in mid traffic, at its minimum length
    start = run.traffic_after_ahb()
    core_reset_in_traffic(run, start + 400, 32)
    settle(run)
    run.read_register(EVENTS)
    run.read_pn(1)
    install_set(run, [1, 2])
    run.frames_until(run.instant + 300, lambda: mixed_traffic(run))
    settle(run)

    # a long core reset: status, commands refused, fabric registers kept
    run.write(SCI0, 0x0BAD_CAFE)
    run.write(IRQ_ENABLE, 0x5)
    fall = int(run.ahb) + 40
    run.wait_cycle(fall - 30)
    run.core_reset(length=300, fall=fall)
    run.wait_cycle(fall + 60)
    run.read(STATUS, lambda history: 2, compare_mask=0x3)
    run.command(OP_READ_PN, 1, response=ERROR)
    run.command(OP_INSTALL, 1, response=ERROR)
    run.read_register(SCI0)
    run.read_register(IRQ_ENABLE)
    run.read(PN_READ_LO, None)
    run.wait_cycle(fall + 300)
    run.poll(STATUS, 0x3, 0, tries=60)
    run.write(IRQ_ENABLE, 0)
    run.read_register(EVENTS)
    run.read_pn(1)
    install_set(run, [1, 2])

    # a start beat at each of the first edges after rst_n rises
    for offset in range(1, FIRST_START + 3):
        settle(run)
        fall = int(run.ahb) + 40
        run.wait_cycle(fall - 30)
        rise = run.core_reset(fall=fall)
        planned = rise + offset
        if run.frame(60, protect=offset % 2 == 0, index=1, at=planned) != planned:
            raise RuntimeError("start beat missed its planned edge")
        run.frame(60, protect=False)
        run.frame(60, index=2)
    settle(run)
    run.poll(STATUS, 0x3, 0)
    install_set(run, [1, 2])

    # fabric reset in mid traffic, then a write and read-back in its first cycle
    start = run.traffic_after_ahb()
    for number in range(10):
        run.frame(100, index=1 + number % 2, pace="jitter")
    run.write(IRQ_ENABLE, 0x3)
    run.wait_cycle(start + 150)
    run.fabric_reset()
    run.write(SCI1, 0x1357_9BDF)
    run.read_register(SCI1)
    run.read_register(IRQ_ENABLE)
    run.read_register(ID)
    settle(run)
    run.read_pn(1)
    run.read_pn(2)
    run.traffic_after_ahb()
    run.frame(60, index=1)
    run.frame(60, index=2)
    settle(run)
    # a read at the very first cycle
    run.fabric_reset()
    run.read_register(SCI1)
    run.read_register(EVENTS)

    # both resets, released in either order
    for core_length, fabric_length in ((32, 8), (40, 30)):
        start = run.traffic_after_ahb()
        core_reset_in_traffic(run, start + 200, core_length, fabric_length)
        settle(run)
        run.poll(STATUS, 0x3, 0)
        run.read_register(EVENTS)
        install_set(run, [1, 2])
        run.frame(61, index=1)
        run.frame(61, index=2)
        settle(run)

    # core reset while units hold finished blocks and while GHASH is mid-frame
    for offset in (2, 9, 17, 26, 40, 64, 110):
        start = run.frame(200, index=1, at=run.traffic_after_ahb(margin=30))
        run.wait_cycle(start - 25)
        run.core_reset(fall=start + offset)
        settle(run)
        run.poll(STATUS, 0x3, 0)
        run.read_register(EVENTS)
        run.install(1, Association(run.rng))
        run.read_pn(1)
        run.read_register(EVENTS)
        run.traffic_after_ahb()
        run.frame(200, index=1)
        run.frame(24, index=1)
        run.frame(100, protect=False)

    # ahb_hresetn around a PN write-back: traffic and every stored PN untouched
    install_set(run, [0, 1, 2])
    for offset in range(0, 16):
        start = run.frame(60, index=1, at=run.traffic_after_ahb(margin=30))
        run.wait_cycle(start + offset - 3)
        run.fabric_reset()
        settle(run)
        for index in (0, 1, 2):
            run.read_pn(index)
        for index in (0, 1, 2):
            run.frame(60, index=index)
        settle(run)

    # rst_n at each cycle around a PN write-back, then every reinstalled PN checked
    for offset in range(0, 12):
        install_set(run, [1, 0, 2])
        start = run.frame(60, index=1, at=run.traffic_after_ahb(margin=30))
        run.wait_cycle(start - 25)
        run.core_reset(fall=start + offset)
        settle(run)
        run.poll(STATUS, 0x3, 0)
        install_set(run, [0, 1, 2])
        for index in (0, 1, 2):
            run.frame(60, index=index)
        settle(run)
        for index in (0, 1, 2):
            run.read_pn(index)
    run.finish()
    return run


# a reset in each cycle of a command's handshake

def core_reset_now(run):
    run.core_reset()
    # long enough for the fabric side to see the reset come and go
    run.wait_hclk(20)
    run.poll(STATUS, 0x3, 0, tries=100)


def run_handshake():
    run = Run("handshake")
    install_set(run, [7, 8])

    for delay in range(0, 14):
        for parity in (0, 1):
            # core reset during an install, after an odd or even number of commands
            settle(run)
            if parity:
                run.read_pn(8)
            run.issue_install(7, Association(run.rng))
            run.wait_hclk(delay)
            core_reset_now(run)
            run.fork(2)
            run.histories[1].events |= EVENT_LOST
            run.read_register(EVENTS)
            run.clear_events()
            run.join()
            run.traffic_after_ahb()
            run.frame(60, index=7)
            run.frame(60, index=8)
            settle(run)
            run.read_pn(7)
            install_set(run, [7, 8])
            run.frame(60, index=7)

            # fabric reset during an install
            settle(run)
            if parity:
                run.read_pn(8)
            old = run.histories[0].engine.read_pn(7)
            pending = run.issue_install(7, Association(run.rng, pn=old + 1000))
            run.wait_hclk(delay)
            run.fabric_reset()
            run.read(STATUS, lambda history: 0, compare_mask=0x1)
            run.fork(3)
            run.histories[1].engine.installed[7] = False
            run.apply_install(run.histories[2], pending)
            run.wait_cycle(run.ahb + 100)
            run.read(STATUS, lambda history: 0, compare_mask=0x1)
            run.read_register(EVENTS)
            run.traffic_after_ahb()
            run.frame(60, index=7)
            run.frame(60, index=7)
            settle(run)
            run.read_pn(7)
            install_set(run, [7])
            run.read_pn(7)
            run.join()
            run.frame(60, index=7)

        # core reset during a PN read
        settle(run)
        run.read_pn(8)
        if delay % 2:
            run.read_pn(8)
        run.command(OP_READ_PN, 7)
        run.wait_hclk(delay)
        before = run.histories[0].engine.read_pn(7)
        core_reset_now(run)
        run.fork(2)
        run.histories[0].pn_read = before
        run.histories[1].events |= EVENT_LOST
        run.read_register(EVENTS)
        run.read_register(PN_READ_LO)
        run.read_register(PN_READ_HI)
        run.clear_events()
        run.read_pn(8)
        run.join()
        install_set(run, [7, 8])
        run.frame(60, index=7)

        # fabric reset during a PN read
        settle(run)
        if delay % 2:
            run.read_pn(8)
        run.command(OP_READ_PN, 7)
        run.wait_hclk(delay)
        run.fabric_reset()
        run.read_register(PN_READ_LO)
        run.read(STATUS, lambda history: 0, compare_mask=0x1)
        run.wait_cycle(run.ahb + 100)
        run.read_register(PN_READ_LO)
        run.read_register(PN_READ_HI)
        run.read_register(EVENTS)
        run.read_pn(7)

    # both resets together during an install
    for delay in range(0, 14, 2):
        settle(run)
        run.issue_install(7, Association(run.rng))
        run.wait_hclk(delay)
        run.core_reset()
        run.fabric_reset()
        run.wait_hclk(20)
        run.poll(STATUS, 0x3, 0, tries=100)
        run.read_register(EVENTS)
        run.traffic_after_ahb()
        run.frame(60, index=7)
        settle(run)
        install_set(run, [7, 8])
        run.frame(60, index=7)
        run.frame(60, index=8)
    settle(run)
    run.finish()
    return run


# bypass frames of every short size and the largest, mixed with protected frames

def run_bypass():
    run = Run("bypass")
    install_set(run, [0, 33])
    paces = ["full", "spread", "line", "jitter"]
    for size in range(24, 90):
        run.frame(size, protect=False, index=run.rng.randrange(64), pace=paces[size % 4],
                  reserved=run.rng.randrange(512), in_error=size % 11 == 0)
        if size % 5 == 0:
            run.frame(size, index=33 if size % 2 else 0, reserved=run.rng.randrange(512))
    for size, pace in [(1500, "full"), (1501, "line"), (9216, "full"), (9215, "jitter"), (64, "full")]:
        run.frame(size, protect=False, index=5, pace=pace)
        run.frame(61, index=0)
    settle(run)
    run.read_pn(0)
    run.read_pn(33)
    check_events(run)
    run.finish()
    return run


# random traffic and commands

def run_random(seed):
    run = Run(f"random_{seed}", seed)
    rng = run.rng
    installed = list(rng.sample(range(64), 6))
    install_set(run, installed)
    paces = ["full", "spread", "line", "jitter"]
    budget = 24000
    while run.instant < budget:
        for _ in range(rng.randint(10, 30)):
            roll = rng.random()
            if roll < 0.55:
                size = rng.randint(24, 128)
            elif roll < 0.95:
                size = rng.randint(129, 1600)
            else:
                size = rng.randint(1601, 4000)
            protect = rng.random() < 0.75
            index = rng.choice(installed) if rng.random() < 0.95 else rng.randrange(64)
            run.frame(size, protect=protect, index=index, pace=rng.choice(paces),
                      in_error=rng.random() < 0.03, reserved=rng.randrange(512))
        settle(run)
        action = rng.randrange(4)
        if action == 0:
            index = rng.choice(installed)
            run.install(index, Association(run.rng))
        elif action == 1:
            index = rng.choice(installed)
            run.set_threshold(run.histories[0].engine.read_pn(index) + rng.randint(0, 3))
        elif action == 2:
            run.arm(rng.randrange(2), rng.randint(0, 20))
        run.read_pn(rng.choice(installed))
        check_events(run)
        run.traffic_after_ahb()
    settle(run)
    for index in installed:
        run.read_pn(index)
    run.finish()
    return run


# threshold event: the threshold, reminders past it, threshold 0, events on
# consecutive frames and an interrupt handler

REMINDER = 1 << 16
THRESHOLD = 0x12_3456_789A
FIRST_REMINDER = (THRESHOLD | (REMINDER - 1)) + 1

# A handler started at t0 + 20 or earlier can come before the frame's event,
# and one started at t0 + 35 or later clears the next frame's event as well.
# Starts from t0 + 21 to t0 + 34 pass at every hclk phase.
EVENT_READ = 27


def reminder(number):
    return FIRST_REMINDER + number * REMINDER


def irq_level(history):
    return (history.events & history.irq_enable) != 0


def handle_threshold(run):
    run.observe(SOURCE_IRQ, irq_level)
    run.read_register(EVENTS)
    run.read_register(THRESHOLD_SA)
    run.write(EVENTS, EVENT_THRESHOLD)
    run.observe(SOURCE_IRQ, irq_level)


def handle_in_traffic(run, start):
    run.wait_cycle(start + EVENT_READ)
    handle_threshold(run)


def frames_handled(run, index, count, size=60, **options):
    for _ in range(count):
        run.traffic_after_ahb()
        run.frame(size, index=index, **options)
        settle(run)
        handle_threshold(run)


def irq_never_seen(run):
    settle(run)
    run.observe(SOURCE_IRQ_SEEN, lambda history: 0)


def run_threshold():
    run = Run("threshold")
    run.write(IRQ_ENABLE, EVENT_THRESHOLD)

    run.case("threshold 0")
    run.install(1, Association(run.rng, pn=0))
    run.install(2, Association(run.rng, pn=4 * REMINDER - 2))
    run.install(3, Association(run.rng, pn=PN_MAX - REMINDER))
    run.traffic_after_ahb()
    run.op(IRQ_SEEN_CLEAR)
    for index, count in ((1, 2), (2, 3), (3, 2)):
        for _ in range(count):
            run.frame(60, index=index)
    irq_never_seen(run)
    check_events(run)

    run.case("at threshold")
    run.set_threshold(THRESHOLD)
    run.install(4, Association(run.rng, pn=THRESHOLD))
    run.install(5, Association(run.rng, pn=THRESHOLD - 2))
    frames_handled(run, 4, 2)
    run.case("crossing")
    frames_handled(run, 5, 5, size=93)

    run.case("installed above")
    run.install(6, Association(run.rng, pn=reminder(3) - 2))
    run.install(7, Association(run.rng, pn=(THRESHOLD & ~(REMINDER - 1)) - 1))
    run.install(8, Association(run.rng, pn=PN_MAX - REMINDER))
    frames_handled(run, 6, 4)
    run.case("reminder below")
    frames_handled(run, 7, 3)
    run.case("last reminder")
    frames_handled(run, 8, 3)

    run.case("loaded below")
    run.set_threshold(1 << 62)
    run.install(9, Association(run.rng, pn=reminder(5) - 4))
    frames_handled(run, 9, 2)
    run.set_threshold(THRESHOLD)
    frames_handled(run, 9, 4)

    run.case("on a reminder")
    run.set_threshold(reminder(7))
    run.install(10, Association(run.rng, pn=reminder(7) - 1))
    frames_handled(run, 10, 3)
    run.set_threshold(THRESHOLD)

    # shortest start spacing, each frame on another SA whose PN meets the rule
    run.case("burst")
    burst = list(range(16, 24))
    pns = [THRESHOLD] + [reminder(10 + number) for number in range(len(burst) - 2)] + [1 << 63]
    for index, pn in zip(burst, pns):
        run.install(index, Association(run.rng, pn=pn))
    start = run.traffic_after_ahb(margin=20)
    run.wait_cycle(start - 10)
    for index in burst:
        handle_in_traffic(run, run.frame(24, index=index))
    settle(run)
    check_events(run)
    run.case("burst again")
    run.traffic_after_ahb()
    run.op(IRQ_SEEN_CLEAR)
    for index in burst:
        run.frame(24, index=index)
    irq_never_seen(run)
    check_events(run)

    # a PN past the threshold with one of its low 16 bits set is no reminder
    run.case("one low bit")
    for bit in range(16):
        run.install(41 + bit, Association(run.rng, pn=reminder(30 + bit) + (1 << bit)))
    run.traffic_after_ahb()
    run.op(IRQ_SEEN_CLEAR)
    for bit in range(16):
        run.frame(24, index=41 + bit)
    irq_never_seen(run)
    check_events(run)

    # the handler clears EVENTS bit 0 while the SA goes on sending
    run.case("handler")
    handled = Association(run.rng, pn=reminder(20) - 2)
    run.install(30, handled)
    start = run.traffic_after_ahb(margin=20)
    run.wait_cycle(start - 10)
    for number in range(12):
        start = run.frame(60, index=30, pace="line")
        if number < 3:
            handle_in_traffic(run, start)
        if number == 2:
            run.op(IRQ_SEEN_CLEAR)
    irq_never_seen(run)
    check_events(run, clear=False)
    run.read_pn(30)

    # the same SA installed again just below its next reminder stands for
    # the 65,523 frames up to it
    run.case("next reminder")
    handled.sa = replace(handled.sa, next_pn=reminder(21) - 3)
    run.install(30, handled)
    run.traffic_after_ahb()
    run.op(IRQ_SEEN_CLEAR)
    for _ in range(3):
        run.frame(60, index=30, pace="line")
    irq_never_seen(run)
    check_events(run, clear=False)
    frames_handled(run, 30, 2)
    run.case("rekeyed")
    run.install(30, Association(run.rng))
    frames_handled(run, 30, 3)

    run.case("killed")
    run.install(31, Association(run.rng, pn=reminder(22)), inject=1)
    run.install(32, Association(run.rng, pn=reminder(23)))
    run.install(33, Association(run.rng, pn=reminder(24)))
    frames_handled(run, 31, 2)
    frames_handled(run, 40, 1)
    run.case("late error")
    frames_handled(run, 32, 1, in_error=True)
    run.case("buffer error")
    run.arm(0, 2)
    run.traffic_after_ahb()
    run.frame(60, index=33)
    settle(run)
    check_events(run)
    frames_handled(run, 33, 1)

    run.case("threshold 0 set")
    run.set_threshold(0)
    run.install(34, Association(run.rng, pn=reminder(25) - 1))
    frames_handled(run, 34, 3)
    frames_handled(run, 6, 1)
    for index in (4, 5, 6, 9, 30):
        run.read_pn(index)
    run.finish()
    return run

RUNS = {
    "vectors": run_vectors,
    "workload": run_workload,
    "errors": run_errors,
    "install": run_install,
    "resets": run_resets,
    "handshake": run_handshake,
    "bypass": run_bypass,
    "random_1": lambda: run_random(1),
    "random_2": lambda: run_random(2),
    "threshold": run_threshold,
}


def generate(folder: Path, names):
    for name in names:
        run = RUNS[name]()
        run.write_files(folder)
        print(f"{name}: {run.frame_count} frames, {len(run.script)} script lines, "
              f"about {int(max(run.ahb, run.traffic_end))} cycles")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="testbench stimulus and expected frames from the reference model")
    parser.add_argument("--out", type=Path, default=VECTOR_FOLDER)
    parser.add_argument("--check", action="store_true", help="compare the committed files with a fresh generation")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args(argv)
    if not arguments.check:
        generate(arguments.out, arguments.runs)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh, list(RUNS))
        names = sorted(path.name for path in fresh.iterdir())
        committed = sorted(path.name for path in VECTOR_FOLDER.glob("*.hex"))
        failed = names != committed
        if failed:
            print(f"FAIL file sets differ: generated {names}, committed {committed}")
        for name in names:
            if (VECTOR_FOLDER / name).exists() and not filecmp.cmp(fresh / name, VECTOR_FOLDER / name, shallow=False):
                print(f"FAIL {name} differs from a fresh generation")
                failed = True
    print("VECTORS FAIL" if failed else "VECTORS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
