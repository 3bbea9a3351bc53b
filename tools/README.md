# Host tools

`dpp_upgrade.py` writes a new image into the upgrade slot of a board in the field over the register channel (UDP port 7700). It needs Python 3 and its standard library only. It uses nothing but the flash operations of release 1.0, so a board that still runs 1.0 can be upgraded with it.

## Usage

```
python3 tools/dpp_upgrade.py --device 192.168.1.10 build/image/upgrade.bin
```

The file must be `upgrade.bin` from `make flash-image`, which carries the pad and the next boot address that the device needs. A bitstream straight from ecppack must not be written instead. The host must be the only one talking to the board, because the device keeps one sequence number for all senders.

| Option | Default | Meaning |
|---|---|---|
| `--device` | 192.168.1.10 | IPv4 address of the board |
| `--port` | 7700 | register port |
| `--address` | 0 | flash address of the image |
| `--timeout` | 0.5 | seconds to wait for a reply before the command is sent again |
| `--tries` | 5 | sends of one command before the tool gives up |
| `--poll` | 0.001 | seconds between reads of `FLASH_STATUS` |
| `--expect-version` | 0x00020000 | `VERSION` that the new image reports |
| `--first-sequence` | random | sequence number before the first command |

## Steps

1. `ID` and `VERSION` are read.
2. The confirmation sector at 0x3F0000 is erased first, so the new image stays provisional until step 7.
3. Every 64 KB block that the image touches is erased (operation 3).
4. Every page that is not all 0xFF is programmed: 64 writes of `FLASH_BUFFER` in two commands, then `FLASH_ADDRESS` and `FLASH_COMMAND` operation 1, then `FLASH_STATUS` until busy clears with error clear.
5. Every page, blank ones included, is read back (operation 5) and compared with the image.
6. The operator is asked to power-cycle the board, and the tool waits for Enter.
7. `VERSION` is read. If it equals `--expect-version`, the confirmation record (44h 50h 50h 43h and `VERSION`, most significant byte first) is written at 0x3F0000 and read back. Otherwise the board has fallen back to the golden image, and nothing is confirmed.

A 2 MB image takes about 20 s to write and 5 s to read back on a directly connected host (specification, Field upgrade write).

## Safety rules

The tool refuses, before it sends anything, an image that would reach the golden slot (0x400000 and above) or the confirmation sector, and an address that is not on a page. It sends erases and programs only through the engine's operations 1 to 3 below 0x400000 and never writes `FLASH_CONTROL` or `FLASH_DATA`, so it can send no chip erase and no write of the flash status register. A 2.0 board refuses such writes in hardware as well (interface description, Golden guard).

A command without a reply within the timeout is sent again with the same sequence number, so the device executes it once and answers the repeat from its saved reply. A command whose operations return status 3 (busy) did nothing and is sent again later under a new number. Any other status stops the tool.

## Exit status

| Status | Meaning |
|---|---|
| 0 | image written, read back and confirmed |
| 1 | a command failed, a reply never came or a page read back differently |
| 2 | refused before anything was sent |
| 3 | image written and read back, but the board came back with another `VERSION` and is not confirmed |

After status 1 the upgrade slot may hold a partial image. The board still loads the golden image on the next power-up if the slot fails its CRC, and the tool can simply be run again.

## Tests

`python3 -m unittest discover -s tools -p 'test_*.py'` runs the unit tests against a fake device that follows the register command format and the 1.0 flash engine. It is one of the CI checks. The top-level case `upgrade_tool` drives the tool's own datagrams through the RTL (`tb/top/README.md`).
