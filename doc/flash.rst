Flash updater and boot control
==============================

The configuration flash holds two images of the board. The golden image
at address 0 is written once and never changed in the field. The update
image lies above it and is written over Ethernet. At power-up the device
loads the golden image, which reboots into the update unless the boot
record shows too many failed attempts. The update reboots back into the
golden image unless it reports itself healthy within a set time. The same
flash keeps the calibrated arrival phase of every link across power
cycles.

``flash_unit`` contains three parts:

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``flash_updater``
     - ``eth_clk``
     - command sequencer, page buffer, registers at 0x07200, 0x07400 and
       0x07800, calibration load, boot record operations
   * - ``flash_spi``
     - ``eth_clk``
     - SPI master, one transaction of command, address and data bytes at a
       time
   * - ``boot_control``
     - ``ref_clk``
     - boot decision, attempt count, watchdog, ``reboot_n``

The parameter ``GOLDEN`` selects the image. It is 1 when the sources are
read with the macro ``GOLDEN_IMAGE`` defined, which ``make bitstreams``
does for the golden build, and 0 otherwise.

Flash layout
------------

The flash is taken to be a 128 Mbit (16 MiB) SPI NOR device with 3-byte
addresses, 64 KiB sectors and 256-byte pages. ``ecppack --bootaddr``
accepts only multiples of 64 KiB below 16 MiB, so every region starts on a
sector.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0x000000 to 0x3FFFFF
     - golden image, built with boot address 0x400000
   * - 0x400000 to 0x7FFFFF
     - update image, built with boot address 0
   * - 0x800000 to 0x80FFFF
     - boot record sector, attempt marks in bytes 0 to 7
   * - 0x810000 to 0x81FFFF
     - calibration sector, one word per link in bytes 0 to 11
   * - 0x820000 to 0xFFFFFF
     - free

The LFE5U-85F has 13,294 configuration frames of 1,136 bits, 15.1 Mbit in
all. ``ecppack`` packs a design without block RAM contents into 1,927,725
bytes uncompressed, and the initial contents of all 208 DP16KD add about
0.48 MB, so an uncompressed image stays below 2.5 MB. A region of 4 MiB
keeps a margin of 1.6 MB, and the compressed images used on the board are
smaller still.

Boot record
~~~~~~~~~~~

Each attempt to start the update is one byte of the record programmed to
0x00. The attempt count is the number of leading bytes that are not 0xFF,
so a byte left partly programmed by a cut counts as an attempt. An erased
sector means no attempt. The golden image programs the next byte before it
reboots. The update erases the sector when it is healthy.

Calibration words
~~~~~~~~~~~~~~~~~

Link n has the 4-byte word at 0x810000 + 4n, most significant byte first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 31:24
     - 0xCA
   * - 23:16
     - link number n
   * - 15:8
     - calibrated arrival phase, 0 to 13 (``LINK_CAL_PHASE``)
   * - 7:0
     - complement of bits 15:8

A word is valid when all four fields agree. An erased word (0xFFFFFFFF)
is not valid. The host writes the sector through the updater like any
other, with a sector erase and a page program of its first page.

Updater
-------

Registers
~~~~~~~~~

The registers sit on the ``eth_clk`` local register port. The answer comes
in the second cycle after ``eth_reg_valid``, and both ``eth_reg_hit`` and
``eth_reg_rdata`` are zero when the unit does not answer, because the
answers of all ``eth_clk`` units are ORed. A write to a read-only register
gets no hit, and so does a request in a cycle with ``eth_rst`` asserted or
in the cycle before one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x07200
     - ``FLASH_COMMAND``
     - RW
     - write bits 2:0 to start a command, read the last command. No hit
       while the updater is busy or a reboot is pending.
   * - 0x07201
     - ``FLASH_ADDRESS``
     - RW
     - byte address, bits 23:0. Program and read use the page of bits 23:8.
   * - 0x07202
     - ``FLASH_STATUS``
     - RO
     - bit 0 busy, 1 done, 2 refused, 3 time-out, 4 start-up done, 5
       identification passed, 6 reboot pending, bits 15:8 last status
       register of the flash, bits 18:16 last command
   * - 0x07203
     - ``FLASH_ID``
     - RO
     - JEDEC identification, bits 23:0
   * - 0x07204
     - ``FLASH_COUNTS``
     - RO
     - commands done in bits 15:0, commands refused in bits 31:16, both
       cleared by ``eth_rst``
   * - 0x07208 + n
     - ``FLASH_CAL``
     - RO
     - link n as read at start-up, bit 5 valid, bits 4:0 the phase byte,
       also of a word that is not valid
   * - 0x07400 to 0x0743F
     - ``FLASH_BUFFER``
     - RW
     - page buffer, word k holds bytes 4k to 4k+3 with byte 4k in bits
       31:24. No hit while a program or read command uses it.
   * - 0x07800
     - ``BOOT_STATUS``
     - RO
     - boot status, below
   * - 0x07801
     - ``BOOT_WATCHDOG``
     - RO
     - ``ref_clk`` cycles counted by the watchdog, frozen when healthy
   * - 0x07802
     - ``BOOT_REBOOT``
     - W
     - 0xB0070001 asks for a reboot, reads as 0

The boot registers are snapshots of ``boot_control`` taken through a
toggle handshake into ``eth_clk``. A snapshot is renewed about every
five ``ref_clk`` cycles and is at most about 0.3 µs old.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Flash traffic
   * - 1
     - read ID
     - 9F, three bytes in
   * - 2
     - read status
     - 05, one byte in
   * - 3
     - write enable
     - 06
   * - 4
     - erase sector
     - 06, D8 with the address, then 05 until the device is ready
   * - 5
     - program page
     - 06, 02 with the page address and the 256 buffer bytes, then 05
       until ready
   * - 6
     - read page
     - 03 with the page address, 256 bytes into the buffer

Erase and program are refused when their address lies below 0x400000,
and so are codes 0 and 7. A refused command sets ``done`` and ``refused``
at once and sends nothing to the flash. No other command can change the
array, so the golden region cannot be erased or programmed through the
updater.

The status polling of erase and program ends after ``BUSY_LIMIT``
``eth_clk`` cycles (3 s) with the time-out bit set. An update is written
with this sequence per sector, each step polled until bit 0 of
``FLASH_STATUS`` is clear:

#. write ``FLASH_ADDRESS`` with the sector, then ``FLASH_COMMAND`` 4,
#. for each of its 256 pages, write the 64 buffer words, ``FLASH_ADDRESS``
   and ``FLASH_COMMAND`` 5,
#. for each page, ``FLASH_COMMAND`` 6 and a read of the 64 buffer words to
   compare.

The host then erases the boot record sector, so that the golden image
tries the new update again, and writes ``BOOT_REBOOT``.

Start-up
~~~~~~~~

After every ``eth_rst`` the updater reads the status register until the
flash is ready, because a reset may have cut a poll while an erase runs.
It then reads the identification and the calibration sector. The
identification passes when it is neither all zeros nor all ones and its
capacity byte is 0x18 (16 MiB). Calibration words are taken only after a
passed identification. ``cal_phase`` of a link is the phase of its word
when the word is valid and 0 otherwise, also when the sector is erased or
the identification failed. ``cal_done`` rises when start-up ends and holds
``cal_phase`` and ``cal_valid`` until the next ``eth_rst``, so a
consumer in ``core_clk`` needs only a synchronizer on ``cal_done`` and
takes the values at its first rise after its own ``rst_cfg``. They are
meant as the power-up values of ``LINK_CAL_PHASE`` and of bit 1 of
``LINK_CTRL``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Connection
   * - ``eth_clk``, ``eth_rst``
     - in
     - ``eth_clk``
     - Ethernet clock and its reset
   * - ``ref_clk``, ``ref_rst``
     - in
     - ``ref_clk``
     - 25 MHz clock, reset tied low
   * - ``local_locked``, ``eth_locked``
     - in
     - none
     - ``!sdram_rst`` and ``!eth_rst``, asserted while the PLLs are unlocked
   * - ``checks_ok``
     - in
     - none
     - the image's own self-checks, which must not depend on the bunch
       clock or a host
   * - ``eth_reg_*``
     - both
     - ``eth_clk``
     - local register port
   * - ``cal_phase[n]``, ``cal_valid[n]``, ``cal_done``
     - out
     - ``eth_clk``
     - calibration read at start-up
   * - ``flash_sck``
     - out
     - ``eth_clk``
     - ``USRMCLKI`` of ``USRMCLK``, with ``USRMCLKTS`` tied low
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - both
     - ``eth_clk``
     - flash pins
   * - ``reboot_n``
     - out
     - ``ref_clk``
     - reboot output to PROGRAMN

``board_top`` does not yet contain ``flash_unit``. Its flash pins and
``reboot_n`` are still tied off, and ``USRMCLK`` has a constant input.

Boot control
------------

States
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Image
     - Action
   * - 0
     - ``START``
     - golden
     - wait for the updater's start-up, go to ``STAY`` on a failed
       identification
   * - 1
     - ``READ``
     - golden
     - read the record, go to ``STAY`` when it holds ``MAX_ATTEMPTS`` (3)
       marks
   * - 2
     - ``COUNT``
     - golden
     - program the next mark and wait for the end of the program
   * - 3
     - ``STAY``
     - golden
     - run the golden image, a reboot request goes back to ``READ``
   * - 4
     - ``WAIT_HEALTHY``
     - update
     - wait for the health conditions
   * - 5
     - ``CLEAR``
     - update
     - erase the record sector
   * - 6
     - ``HEALTHY``
     - update
     - watchdog stopped, a reboot request goes to ``QUIESCE``
   * - 7
     - ``FAILED``
     - update
     - the erase failed, wait for the watchdog
   * - 8
     - ``QUIESCE``
     - both
     - refuse new host commands, wait for the running one to end
   * - 9
     - ``REBOOT``
     - both
     - ``reboot_n`` low until the device reconfigures

The update is healthy when the local PLL and the Ethernet PLL are locked,
``checks_ok`` is high, the updater's identification has passed and the
record erase has ended without time-out. Neither the bunch clock nor a host
takes part. In ``WAIT_HEALTHY`` bit 7 of ``BOOT_STATUS`` shows a failed
identification once the updater's start-up has ended, and the watchdog then
ends the wait. The watchdog counts ``ref_clk`` cycles from configuration in
every state but ``HEALTHY``, ``QUIESCE`` and ``REBOOT``, and at
``WATCHDOG`` (125,000,000, 5 s) it goes to ``QUIESCE``. ``QUIESCE`` waits
until the updater is idle or ``REBOOT_WAIT`` (75,000,000, 3 s) has passed.
A reboot while the flash is erasing would make the next configuration read
a busy device, so the wait covers the longest erase of 2 s. The watchdog
time covers the PLL locks, the start-up of the updater and that erase.

A reboot request from ``BOOT_REBOOT`` is taken in ``STAY`` and
``HEALTHY`` and dropped in every other state.

``BOOT_STATUS`` holds the state in bits 3:0, ``GOLDEN`` in bit 4, healthy
in bit 5, fallback (attempt limit reached) in bit 6, a failed record
operation or identification in bit 7, the attempt count in bits 11:8, the
synchronized local lock, Ethernet lock, ``checks_ok`` and identification
in bits 12 to 15, watchdog expired in bit 16 and reboot pending in bit 17.

Reboot
~~~~~~

``reboot_n`` drives PROGRAMN through the board, which also pulls
PROGRAMN high. ``boot_control`` holds it low for good. Once the device
sees PROGRAMN low it stops the user logic and releases its pins, so the
pull-up ends the pulse and configuration starts at the rising edge. That
this pulse meets the minimum PROGRAMN width is assumed and has not been
tried on a board. The device then reads the image at the boot address that
the running image was packed with, so the golden image starts the update
and the update starts the golden image. A load of the update that fails
its CRC falls back to the golden image by the device's own dual-boot rule,
which is assumed here and was not tried on a board. Each such failure has
already cost one mark, so a damaged update is tried three times.

DR-12 cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Unit testbench case
   * - update loads and reaches healthy
     - record erased, watchdog stopped, no reboot
     - ``good_update``
   * - update starts without bunch clock and without host access
     - record erased by the update alone
     - ``no_host``
   * - update hangs (self-check never passes)
     - watchdog reboots into golden after 160 µs in the testbench
     - ``hung_update``, attempts 1 and 3
   * - update without a locked Ethernet PLL
     - watchdog reboot after ``REBOOT_WAIT`` more, the updater being held
       in reset
     - ``hung_update``, attempt 2
   * - update damaged
     - three marks, then the golden image stays
     - ``bad_update``
   * - reboot asked during an erase
     - reboot after the erase ends
     - ``good_update``

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect
   * - configuration
     - both
     - registers take their initial values, ``reboot_n`` high, flash
       pins idle with the select high
   * - ``eth_rst``
     - ``eth_clk``
     - updater to idle with the select high, address, status, counts and
       calibration outputs cleared, start-up again after the release. The
       page buffer and ``BOOT_REBOOT`` toggle keep their contents.
   * - ``ref_rst``
     - ``ref_clk``
     - power-on reset of ``boot_control``, tied low on the board

``ref_clk`` has no reset of its own on the board. ``boot_control`` starts
from its configuration values, and ``ref_rst`` serves the testbench, which
uses it to unload an image. A boot record operation cut by ``eth_rst`` is
run again after the start-up, since each of them can be repeated without
harm. The deselect time of the flash is counted from every rise of the
select, also one forced by ``eth_rst``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
   * - ``ref_clk``
     - ``eth_clk``
     - record request, operation, argument
     - four-phase handshake, operation stable while the request is high
   * - ``eth_clk``
     - ``ref_clk``
     - acknowledge, result, attempt count
     - same handshake, result stable while the acknowledge is high
   * - ``ref_clk``
     - ``eth_clk``
     - hold for reboot
     - two registers, level
   * - ``eth_clk``
     - ``ref_clk``
     - start-up done, identification passed, idle
     - two registers, levels
   * - ``ref_clk``
     - ``eth_clk``
     - 64-bit status snapshot
     - toggle and acknowledge, word stable between them
   * - ``eth_clk``
     - ``ref_clk``
     - reboot request
     - toggle, two registers
   * - PLL locks, ``checks_ok``
     - ``ref_clk``
     - levels
     - two registers

SPI timing
----------

The flash clock is ``eth_clk`` / 4, 31.25 MHz, driven through
``USRMCLK`` onto the MCLK pin. ``MASTER_SPI_PORT=DISABLE`` in the
constraint file leaves the pins to the user logic after configuration. The
interface runs in mode 0. MOSI changes with the falling edge and MISO is
taken at the ``eth_clk`` edge that makes the next falling edge, a whole
period after the flash launched it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flash limit (assumed)
     - Updater
   * - clock, read 03
     - 50 MHz
     - 31.25 MHz
   * - clock high and low
     - 4.5 ns
     - 16 ns
   * - select setup to the first rising edge
     - 5 ns
     - 16 ns
   * - select hold after the last rising edge
     - 5 ns
     - 32 ns
   * - deselect time
     - 50 ns
     - 72 ns or more
   * - MOSI setup and hold at the rising edge
     - 2 ns and 3 ns
     - 16 ns each, less the skew between the MOSI and MCLK paths
   * - MISO valid after the falling edge
     - 7 ns
     - 32 ns budget for the round trip
   * - page program
     - 0.7 ms typical, 3 ms maximum
     - polled
   * - sector erase
     - 150 ms typical, 2 s maximum
     - polled

The MISO round trip holds the ``USRMCLK`` path to the pin, the board
flight both ways, the 7 ns output delay and the input path to the sampling
register. With 10 ns assumed for the ``USRMCLK`` path and 3 ns for the
input, it takes about 22 ns of the 32 ns. nextpnr times neither the
``USRMCLK`` path nor the pins of this interface, so these figures stay
assumed.

A page takes 67 µs on the wire. Programming the 4 MiB region takes 64
erases and 16,384 pages, about 10 s of erase and 12.6 s of programming
with the typical figures, and about 3 minutes with the maximum ones,
besides the host traffic.

Bitstreams
----------

``make bitstreams`` (outside CI) packs the routed design of the flow on
the committed seed as the update image with ``--bootaddr 0``. It
synthesizes the same sources again with ``GOLDEN_IMAGE`` defined, places
and routes them on the same seed with the same checks, and packs them as
the golden image with ``--bootaddr 0x400000``. Both use ``--compress
--spimode fast-read --freq 38.8``, a configuration clock of 38.8 MHz that
the flash's fast read is assumed to reach. ``build/boot/flash_layout.txt``
lists the regions with the size of each image, and the target fails when an
image is larger than its region.

Only the golden synthesis step has been run on the whole design (5 minutes,
no error). Its place and route and the packing of both images have not been
run, because the whole design does not route yet. The ``ecppack`` options
were checked on a small design, where a boot address that is not a
multiple of 64 KiB is refused.

Verification
------------

``make flash-model-check`` runs the model's own testbench and 15 runs that
each plant one protocol violation, which the model must report.
``make flash-unit`` lints ``flash_unit`` in both builds, runs the unit
testbench with a golden and an update instance on one flash model, and 12
runs with a planted fault in the flash contents, the testbench or a copy
of the RTL, each of which must fail. The testbench emulates configuration:
it holds the image that is not loaded in reset, loads the update after a
PROGRAMN from the golden image only when the update region holds the
expected page, and fails a reboot while the flash is busy or selected. The
program and erase times are shortened to 10 µs and 40 µs, the watchdog to
4,000 cycles and ``REBOOT_WAIT`` to 1,000.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``bad_update``
     - calibration loaded at power-up (one word with a bad complement),
       three marks, three reboots that fall back, golden stays
   * - ``updater``
     - identification, status and write enable latch, eight refused
       commands in the golden region with no flash traffic, erase, program
       and read back of two update pages, no hit on the buffer and on
       ``FLASH_COMMAND`` during a program
   * - ``eth_reset``
     - ``eth_rst`` alone in a program and in an erase poll, no hit in
       reset, a write in the cycle before it and a read in its last cycle
       not answered, a read in the first cycle after it answered, start-up
       waits for the busy flash
   * - ``good_update``
     - host reboot, wrong key refused, healthy, record erased, no reboot
       within twice the watchdog, reboot during an erase
   * - ``no_host``
     - power-up into the update with no register access, record erased,
       no reboot
   * - ``hung_update``
     - three hung updates, reboot times within the watchdog window,
       fallback with three marks

``flashboot_tb`` (testbench manual, Flash updater and boot control) adds
two checks to the golden and update images on one flash.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - calibration without a valid word
     - at every start-up, ``cal_phase`` 0 for each link whose word is
       erased or fails a field, with a blank sector, a bad complement, a
       wrong marker and a wrong link number
   * - identification of zeros in the update
     - MISO held low while the update runs: start-up done, identification
       failed, ``BOOT_STATUS`` bit 7 set and bits 5 and 15 clear, reboot by
       the watchdog

The model (``tb/flash_model.sv``) checks the clock period, high and low
times, select setup, hold and deselect times, MOSI setup and hold, unknown
values on the pins, command lengths, the write enable latch, any command
but 05 while busy, and a program that would set a cleared bit. It wraps
page programs at the page boundary, drives MISO unknown from the hold time
to the valid time after each falling edge, and ignores a command cut
inside a byte, as a device does. Its figures are those of the table above.

Resources
---------

Synthesis of ``flash_unit`` alone with ``synth_ecp5``:

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
   * - update
     - 740
     - 131
     - 783
     - 1
   * - golden
     - 731
     - 104
     - 700
     - 1

The page buffer takes the block RAM. About 130 registers hold the status
snapshot on both sides of its crossing.
