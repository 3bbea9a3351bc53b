#!/usr/bin/env python3
"""Unit tests of dpp_upgrade against a fake device on the register channel."""

import contextlib
import io
import os
import socket
import struct
import tempfile
import threading
import unittest

import dpp_upgrade as tool


class FakeDevice:
    """Register commands as the interface description gives them, the flash engine of release 1.0
    and a flash of 8 MB that erases to 0xFF. A repeated sequence number gets the saved reply."""

    def __init__(self, version=tool.NEW_VERSION, version_after_cycle=tool.NEW_VERSION):
        self.flash = {}
        self.buffer = [0xFFFFFFFF] * 64
        self.address = 0
        self.busy_polls = 0
        self.error = False
        self.version = version
        self.version_after_cycle = version_after_cycle
        self.last_sequence = None
        self.last_reply = None
        self.pending = []
        self.sent = []
        self.executed = {}
        self.drop = set()
        self.busy_commands = 0
        self.corrupt_program = False
        self.cycles = 0
        self.operations = []

    # transport
    def send(self, datagram):
        self.sent.append(datagram)
        if len(self.sent) in self.drop:
            return
        version, kind, count, sequence = struct.unpack(">BBHI", datagram[:8])
        assert version == 1 and kind == 0x10 and len(datagram) == 8 + 8 * count
        if sequence == self.last_sequence:
            self.pending.append(self.last_reply)
            return
        reply = bytearray(struct.pack(">BBHI", 1, 0x11, count, sequence))
        for k in range(count):
            word, data = struct.unpack(">II", datagram[8 + 8 * k:16 + 8 * k])
            status, value = self.access(bool(word >> 31), word & 0xFFFF, data)
            reply += struct.pack(">II", status << 24 | word & 0xFFFF, value)
        self.executed[sequence] = self.executed.get(sequence, 0) + 1
        self.last_sequence = sequence
        self.last_reply = bytes(reply)
        self.pending.append(self.last_reply)

    def receive(self, timeout):
        return self.pending.pop(0) if self.pending else None

    def pause(self, seconds):
        pass

    def power_cycle(self, message):
        self.cycles += 1
        self.version = self.version_after_cycle
        self.last_sequence = None

    # registers
    def byte(self, address):
        return self.flash.get(address, 0xFF)

    def access(self, write, address, data):
        if address == tool.REG_ID and not write:
            return 0, tool.DEVICE_ID
        if address == tool.REG_VERSION and not write:
            return 0, self.version
        if address == tool.REG_FLASH_STATUS and not write:
            busy = self.busy_polls > 0
            self.busy_polls -= busy
            return 0, int(busy) | int(self.error) << 1
        if address == tool.REG_FLASH_ADDRESS:
            if write:
                self.address = data & 0xFFFFFF
            return 0, 0 if write else self.address
        if tool.REG_FLASH_BUFFER <= address < tool.REG_FLASH_BUFFER + 256:
            index = (address - tool.REG_FLASH_BUFFER) // 4
            if write:
                self.buffer[index] = data
            return 0, 0 if write else self.buffer[index]
        if address == tool.REG_FLASH_COMMAND and write:
            if self.busy_commands:
                self.busy_commands -= 1
                return 3, 0
            self.start(data & 7, (data >> 8 & 0xFF) + 1)
            return 0, 0
        return 1, 0

    def start(self, operation, length):
        self.operations.append((operation, self.address))
        self.error = False
        self.busy_polls = 2
        page = struct.pack(">64I", *self.buffer)
        if operation == 1:
            base = self.address & ~0xFF
            for k in range(256):
                target = base | (self.address + k) & 0xFF
                self.flash[target] = self.byte(target) & page[k]
            if self.corrupt_program:
                self.flash[base] = self.byte(base) ^ 1
        elif operation in (2, 3):
            size = 0x1000 if operation == 2 else 0x10000
            base = self.address & ~(size - 1)
            for target in [a for a in self.flash if base <= a < base + size]:
                del self.flash[target]
        elif operation == 5:
            data = bytearray(page)
            for k in range(length):
                data[k] = self.byte(self.address + k)
            self.buffer = list(struct.unpack(">64I", bytes(data)))
        else:
            self.error = True


def image_bytes(pages):
    data = bytearray()
    for page in range(pages):
        fill = b"\xff" * 256 if page == 2 else bytes((page * 37 + k * 11) & 0xFF for k in range(256))
        data += fill
    return bytes(data[:-40])


class UpgradeTest(unittest.TestCase):
    def run_upgrade(self, fake, image, address=0):
        device = tool.Device(fake, timeout=0.01, tries=3, first_sequence=100, log=lambda text: None)
        return tool.upgrade(device, image, address, log=lambda text: None), device

    def test_writes_reads_back_and_confirms(self):
        fake = FakeDevice()
        image = image_bytes(4)
        result, _ = self.run_upgrade(fake, image)
        self.assertEqual(result, 0)
        self.assertEqual(bytes(fake.byte(a) for a in range(len(image))), image)
        self.assertEqual(bytes(fake.byte(0x3F0000 + k) for k in range(9)), bytes.fromhex("4450504300020000ff"))
        reads = [a for op, a in fake.operations if op == 5]
        self.assertEqual(sorted(reads[:4]), [0, 256, 512, 768])
        self.assertEqual(fake.cycles, 1)
        self.assertTrue(all(a < tool.GOLDEN_START for op, a in fake.operations))

    def test_blank_page_is_not_programmed(self):
        fake = FakeDevice()
        self.run_upgrade(fake, image_bytes(4))
        programs = [a for op, a in fake.operations if op == 1]
        self.assertEqual(programs, [0, 256, 768, 0x3F0000])

    def test_timeout_repeats_the_same_datagram(self):
        fake = FakeDevice()
        fake.drop = {5}
        result, _ = self.run_upgrade(fake, image_bytes(2))
        self.assertEqual(result, 0)
        self.assertEqual(fake.sent[4], fake.sent[5])
        self.assertTrue(all(count == 1 for count in fake.executed.values()))

    def test_busy_status_sends_again_under_a_new_number(self):
        fake = FakeDevice()
        fake.busy_commands = 1
        result, _ = self.run_upgrade(fake, image_bytes(2))
        self.assertEqual(result, 0)
        self.assertEqual(bytes(fake.byte(a) for a in range(256)), image_bytes(2)[:256])

    def test_golden_addresses_are_refused_before_sending(self):
        fake = FakeDevice()
        with self.assertRaises(tool.Refused):
            self.run_upgrade(fake, bytes(512), address=0x3FFF00)
        with self.assertRaises(tool.Refused):
            self.run_upgrade(fake, bytes(256), address=0x400000)
        with self.assertRaises(tool.Refused):
            self.run_upgrade(fake, bytes(0x10), address=0x3F0000)
        self.assertEqual(fake.sent, [])

    def test_command_line_refusal_exits_with_2(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "upgrade.bin")
            with open(path, "wb") as f:
                f.write(bytes(512))
            with contextlib.redirect_stdout(io.StringIO()) as out:
                status = tool.main([path, "--address", "0x3fff00", "--device", "192.0.2.1"])
        self.assertEqual(status, 2)
        self.assertIn("golden slot", out.getvalue())

    def test_chip_erase_and_byte_access_are_refused(self):
        fake = FakeDevice()
        device = tool.Device(fake, first_sequence=1, log=lambda text: None)
        with self.assertRaises(tool.Refused):
            device.command([(True, tool.REG_FLASH_DATA, 0xC7)])
        with self.assertRaises(tool.Refused):
            device.command([(True, tool.REG_FLASH_CONTROL, 1)])
        for operation in (4, 6, 7):
            with self.assertRaises(tool.Refused):
                device.command([(True, tool.REG_FLASH_COMMAND, operation)])
        with self.assertRaises(tool.Refused):
            tool.Flash(device).operation(tool.OP_PROGRAM, 0x400000)
        self.assertEqual(fake.sent, [])

    def test_fallback_leaves_the_image_unconfirmed(self):
        fake = FakeDevice(version=0x00010000, version_after_cycle=0x00010000)
        fake.flash.update({0x3F0000 + k: b for k, b in enumerate(bytes.fromhex("4450504300020000"))})
        result, _ = self.run_upgrade(fake, image_bytes(2))
        self.assertEqual(result, 3)
        self.assertEqual(fake.byte(0x3F0000), 0xFF)

    def test_readback_difference_fails(self):
        fake = FakeDevice()
        fake.corrupt_program = True
        with self.assertRaises(tool.UpgradeError):
            self.run_upgrade(fake, image_bytes(2))
        self.assertEqual(fake.cycles, 0)

    def test_over_udp(self):
        fake = FakeDevice()
        server = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        server.bind(("127.0.0.1", 0))
        server.settimeout(0.05)
        stop = threading.Event()

        def serve():
            while not stop.is_set():
                try:
                    datagram, client = server.recvfrom(2048)
                except socket.timeout:
                    continue
                fake.send(datagram)
                while fake.pending:
                    server.sendto(fake.pending.pop(0), client)

        thread = threading.Thread(target=serve)
        thread.start()
        try:
            transport = tool.UdpTransport("127.0.0.1", server.getsockname()[1])
            transport.power_cycle = fake.power_cycle
            device = tool.Device(transport, timeout=1.0, tries=2, first_sequence=7, log=lambda text: None)
            result = tool.upgrade(device, image_bytes(2), poll=0, log=lambda text: None)
        finally:
            stop.set()
            thread.join()
            server.close()
        self.assertEqual(result, 0)
        self.assertEqual(bytes(fake.byte(a) for a in range(len(image_bytes(2)))), image_bytes(2))

    def test_command_format(self):
        datagram = tool.encode_command(0x01020304, [(True, 0x0908, 0x3F0000), (False, 0x0910, 0)])
        self.assertEqual(datagram.hex(), "011000020102030480000908003f00000000091000000000")
        reply = bytes.fromhex("0111000101020304" "00000910" "00000001")
        self.assertEqual(tool.decode_reply(reply), (0x01020304, [(0, 0x0910, 1)]))
        self.assertIsNone(tool.decode_reply(reply[:-1]))


if __name__ == "__main__":
    unittest.main()
