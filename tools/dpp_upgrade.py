#!/usr/bin/env python3
"""Write upgrade.bin into the upgrade slot of the configuration flash over the register channel."""

import argparse
import os
import socket
import struct
import sys
import time

REGISTER_PORT = 7700
MAX_OPS = 32

REG_ID = 0x0000
REG_VERSION = 0x0004
REG_FLASH_CONTROL = 0x0900
REG_FLASH_DATA = 0x0904
REG_FLASH_ADDRESS = 0x0908
REG_FLASH_COMMAND = 0x090C
REG_FLASH_STATUS = 0x0910
REG_FLASH_BUFFER = 0x0A00

DEVICE_ID = 0x44505031
NEW_VERSION = 0x00020000

OP_PROGRAM = 1
OP_ERASE_4K = 2
OP_ERASE_64K = 3
OP_READ = 5
ALLOWED_OPERATIONS = (OP_PROGRAM, OP_ERASE_4K, OP_ERASE_64K, OP_READ)

PAGE = 256
BLOCK = 0x10000
GOLDEN_START = 0x400000
CONFIRM_START = 0x3F0000
CONFIRM_MAGIC = bytes.fromhex("44505043")

STATUS_DONE = 0
STATUS_BUSY = 3
STATUS_TEXT = {1: "bad address", 2: "domain in reset", 3: "busy", 4: "refused"}


class UpgradeError(Exception):
    pass


class Refused(UpgradeError):
    """A request that could reach the golden image, refused before anything is sent."""


# transports

class UdpTransport:
    def __init__(self, device, port=REGISTER_PORT):
        self.address = (device, port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", 0))

    def send(self, datagram):
        self.socket.sendto(datagram, self.address)

    def receive(self, timeout):
        self.socket.settimeout(timeout)
        try:
            data, source = self.socket.recvfrom(2048)
        except socket.timeout:
            return None
        return data if source[0] == self.address[0] else None

    def pause(self, seconds):
        time.sleep(seconds)

    def power_cycle(self, message):
        input(message + " Press Enter when the board is powered again. ")


class PipeTransport:
    """Line protocol to the top-level testbench, which keeps all time in simulated microseconds.

    tool to bench: "send HEX", "wait US" (answered by "reply HEX" or "timeout"), "pause US"
    (answered by "done") and "cycle MESSAGE" (answered by "cycled")."""

    def __init__(self, read_fd, write_fd):
        self.reader = os.fdopen(read_fd, "r")
        self.writer = os.fdopen(write_fd, "w")

    def _ask(self, line):
        self.writer.write(line + "\n")
        self.writer.flush()
        answer = self.reader.readline()
        if not answer:
            raise UpgradeError("the testbench closed the pipe")
        return answer.split()

    def send(self, datagram):
        self.writer.write("send " + datagram.hex() + "\n")
        self.writer.flush()

    def receive(self, timeout):
        answer = self._ask(f"wait {max(1, round(timeout * 1e6))}")
        if answer[0] == "reply" and len(answer) == 2:
            return bytes.fromhex(answer[1])
        if answer[0] == "timeout":
            return None
        raise UpgradeError("unexpected answer from the testbench: " + " ".join(answer))

    def pause(self, seconds):
        if seconds > 0:
            self._ask(f"pause {max(1, round(seconds * 1e6))}")

    def power_cycle(self, message):
        self._ask("cycle " + message)


# register commands

def encode_command(sequence, ops):
    if not 1 <= len(ops) <= MAX_OPS:
        raise ValueError("a command carries 1 to 32 operations")
    out = bytearray(struct.pack(">BBHI", 1, 0x10, len(ops), sequence))
    for write, address, data in ops:
        out += struct.pack(">II", (0x80000000 if write else 0) | address, data & 0xFFFFFFFF)
    return bytes(out)


def decode_reply(datagram):
    if len(datagram) < 8:
        return None
    version, kind, count, sequence = struct.unpack(">BBHI", datagram[:8])
    if version != 1 or kind != 0x11 or len(datagram) != 8 + 8 * count:
        return None
    results = []
    for k in range(count):
        status_word, data = struct.unpack(">II", datagram[8 + 8 * k:16 + 8 * k])
        results.append((status_word >> 24, status_word & 0xFFFF, data))
    return sequence, results


class Device:
    """Register access with retries. A retry keeps the sequence number, so the device runs a
    command once and answers a repeat with its saved reply."""

    def __init__(self, transport, timeout=0.5, tries=5, first_sequence=None, log=print):
        self.transport = transport
        self.timeout = timeout
        self.tries = tries
        self.sequence = first_sequence if first_sequence is not None else int.from_bytes(os.urandom(4), "big")
        self.log = log
        self.datagrams = 0

    def command(self, ops, tries=None):
        self._guard(ops)
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        datagram = encode_command(self.sequence, ops)
        for attempt in range(tries or self.tries):
            if attempt:
                self.log(f"no reply to command {self.sequence:#010x}, sent again")
            self.transport.send(datagram)
            self.datagrams += 1
            reply = self._await(self.sequence)
            if reply is not None:
                if len(reply) != len(ops) or any(r[1] != op[1] for r, op in zip(reply, ops)):
                    raise UpgradeError(f"reply to command {self.sequence:#010x} does not match its operations")
                return reply
        raise UpgradeError(f"no reply to command {self.sequence:#010x} after {tries or self.tries} tries")

    def _await(self, sequence):
        deadline = self.timeout
        while True:
            datagram = self.transport.receive(deadline)
            if datagram is None:
                return None
            decoded = decode_reply(datagram)
            if decoded is not None and decoded[0] == sequence:
                return decoded[1]

    # Writes that could reach the golden slot or the jump sector never leave the tool: no direct
    # byte access (a chip erase or a status register write would go that way), and only the
    # engine's program, erase and read operations below the golden slot.
    @staticmethod
    def _guard(ops):
        for write, address, data in ops:
            if not write:
                continue
            if address in (REG_FLASH_CONTROL, REG_FLASH_DATA):
                raise Refused(f"direct flash byte access (register {address:#06x}) is not used by the upgrade")
            if address == REG_FLASH_COMMAND and data & 7 not in ALLOWED_OPERATIONS:
                raise Refused(f"flash operation {data & 7} is not used by the upgrade")

    def run(self, ops, busy_tries=50):
        """All operations must end with status 0. Status 3 means nothing was done, so the
        command is sent again later under a new number."""
        for _ in range(busy_tries):
            results = self.command(ops)
            statuses = [r[0] for r in results]
            if all(s == STATUS_DONE for s in statuses):
                return [r[2] for r in results]
            bad = [(op[1], s) for op, s in zip(ops, statuses) if s not in (STATUS_DONE, STATUS_BUSY)]
            if bad:
                address, status = bad[0]
                raise UpgradeError(f"register {address:#06x}: status {status} ({STATUS_TEXT.get(status, '?')})")
            self.transport.pause(self.timeout / 10)
        raise UpgradeError("the flash registers stayed busy")

    def read(self, address, tries=None):
        results = self.command([(False, address, 0)], tries)
        if results[0][0] != STATUS_DONE:
            raise UpgradeError(f"read of {address:#06x}: status {results[0][0]}")
        return results[0][2]


class Flash:
    def __init__(self, device, poll=0.001):
        self.device = device
        self.poll = poll

    def operation(self, operation, address, length=1):
        if operation not in ALLOWED_OPERATIONS:
            raise Refused(f"flash operation {operation} is not used by the upgrade")
        if operation != OP_READ and address >= GOLDEN_START:
            raise Refused(f"flash address {address:#08x} lies in the golden slot")
        self.device.run([(True, REG_FLASH_ADDRESS, address),
                         (True, REG_FLASH_COMMAND, (length - 1) << 8 | operation)])
        self.wait()

    def wait(self, limit=100000):
        for _ in range(limit):
            status = self.device.read(REG_FLASH_STATUS)
            if not status & 1:
                if status & 2:
                    raise UpgradeError(f"flash engine error, FLASH_STATUS {status:#06x}")
                return
            self.device.transport.pause(self.poll)
        raise UpgradeError("flash engine still busy")

    def load_buffer(self, page):
        words = struct.unpack(">64I", page)
        for half in range(2):
            self.device.run([(True, REG_FLASH_BUFFER + 4 * k, words[k]) for k in range(32 * half, 32 * half + 32)])

    def read_buffer(self):
        words = []
        for half in range(2):
            words += self.device.run([(False, REG_FLASH_BUFFER + 4 * k, 0) for k in range(32 * half, 32 * half + 32)])
        return struct.pack(">64I", *words)

    def erase_block(self, address):
        self.operation(OP_ERASE_64K, address)

    def program(self, address, page):
        self.load_buffer(page)
        self.operation(OP_PROGRAM, address)

    def read(self, address, length=PAGE):
        self.operation(OP_READ, address, length)
        return self.read_buffer()[:length]


def pages_of(image, address):
    """Pages of the image padded with 0xFF, refused when any byte reaches the reserved sectors."""
    if address % PAGE:
        raise Refused(f"start address {address:#08x} is not on a page")
    if not image:
        raise Refused("the image is empty")
    end = address + len(image)
    if end > GOLDEN_START:
        raise Refused(f"the image ends at {end:#08x}, in the golden slot from {GOLDEN_START:#08x}")
    if end > CONFIRM_START:
        raise Refused(f"the image ends at {end:#08x}, in the confirmation sector from {CONFIRM_START:#08x}")
    padded = image + b"\xff" * (-len(image) % PAGE)
    return [(address + k, padded[k:k + PAGE]) for k in range(0, len(padded), PAGE)]


def confirmation_page(version):
    return CONFIRM_MAGIC + struct.pack(">I", version) + b"\xff" * (PAGE - 8)


def upgrade(device, image, address=0, expect_version=NEW_VERSION, poll=0.001, log=print):
    pages = pages_of(image, address)
    flash = Flash(device, poll)

    identity = device.read(REG_ID)
    if identity != DEVICE_ID:
        raise UpgradeError(f"ID reads {identity:#010x}, not a pulse processor")
    log(f"device runs version {device.read(REG_VERSION):#010x}")

    # the old confirmation goes first, so the new image stays provisional until it is confirmed
    flash.erase_block(CONFIRM_START)
    blocks = sorted({a & ~(BLOCK - 1) for a, _ in pages})
    for block in blocks:
        flash.erase_block(block)
    log(f"{len(blocks)} blocks of 64 KB erased from {blocks[0]:#08x}")

    written = 0
    for page_address, page in pages:
        if page != b"\xff" * PAGE:
            flash.program(page_address, page)
            written += 1
    log(f"{written} pages programmed, {len(pages) - written} left erased")

    for page_address, page in pages:
        if flash.read(page_address) != page:
            raise UpgradeError(f"page at {page_address:#08x} differs after programming")
    log(f"{len(pages)} pages read back and equal to the image")

    device.transport.power_cycle("Power-cycle the board now, so that it loads the new image.")

    version = device.read(REG_VERSION, tries=max(device.tries, 40))
    if version != expect_version:
        log(f"VERSION reads {version:#010x}: the board fell back to the golden image, nothing confirmed")
        return 3

    flash.erase_block(CONFIRM_START)
    record = confirmation_page(version)
    flash.program(CONFIRM_START, record)
    if flash.read(CONFIRM_START, 8) != record[:8]:
        raise UpgradeError("the confirmation record reads back wrong")
    log(f"VERSION reads {version:#010x}, confirmation record written at {CONFIRM_START:#08x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="upgrade.bin from make flash-image")
    parser.add_argument("--device", default="192.168.1.10", help="IPv4 address of the board")
    parser.add_argument("--port", type=int, default=REGISTER_PORT)
    parser.add_argument("--address", type=lambda text: int(text, 0), default=0, help="flash address of the image")
    parser.add_argument("--timeout", type=float, default=0.5, help="seconds to wait for a reply")
    parser.add_argument("--tries", type=int, default=5, help="sends of one command before giving up")
    parser.add_argument("--poll", type=float, default=0.001, help="seconds between FLASH_STATUS reads")
    parser.add_argument("--expect-version", type=lambda text: int(text, 0), default=NEW_VERSION)
    parser.add_argument("--first-sequence", type=lambda text: int(text, 0))
    parser.add_argument("--bench-fds", help=argparse.SUPPRESS)
    args = parser.parse_args(argv)

    def log(text):
        print(text, flush=True)

    try:
        with open(args.image, "rb") as f:
            image = f.read()
        pages_of(image, args.address)
        if args.bench_fds:
            read_fd, write_fd = (int(fd) for fd in args.bench_fds.split(","))
            transport = PipeTransport(read_fd, write_fd)
        else:
            transport = UdpTransport(args.device, args.port)
        device = Device(transport, args.timeout, args.tries, args.first_sequence, log)
        return upgrade(device, image, args.address, args.expect_version, args.poll, log)
    except Refused as error:
        log(f"refused: {error}")
        return 2
    except (UpgradeError, OSError) as error:
        log(f"failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
