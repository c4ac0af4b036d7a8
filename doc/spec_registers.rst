Register ring node and registers
--------------------------------

The ring node (``dfs_ring_node``) runs on ``ring_clk`` at the north edge, and
the register block (``dfs_regs``) runs on ``core_clk`` in the band between the
SRAM rows. They meet at a four-phase handshake, and each side holds its word
still while the other samples it, so only the request and acknowledge go
through synchronisers.

Ring node
~~~~~~~~~

The node computes the outgoing slot from the incoming one and registers it,
so a slot takes exactly one ring cycle to pass. The logic behind the
``rr_in_`` pins has the half cycle that the 5 ns input budget leaves, and the
``rr_out_`` pins come straight from flops. A
request for this node is taken when the node holds nothing. The slot leaves
empty, and the node keeps the request's kind, address and data. While the
node holds a request or a response, further requests for it go past
unchanged. The response goes into the first empty incoming slot once it is
ready. It carries the request's address and the read data, or the request's
own data for a write. An error response carries the request's data, or the
read data of a read completed before the core reset.

A read with the ring otherwise empty goes as follows, counting ring edges
from the one that takes the request.

====== ================================================================
edge   step
====== ================================================================
n      the request is taken and the outgoing slot is empty
n + 1  ``reg_req`` rises
n + 2  the register block has captured the word, done the read and
       raised ``reg_ack`` (about four core cycles)
n + 4  the node sees ``reg_ack``, copies the response and lowers
       ``reg_req``
n + 7  the response is in the outgoing slot
====== ================================================================

The response leaves seven slots behind the place that the request would have
taken had it been passed on. It waits longer when full slots keep arriving.

Handshake
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - signal
     - driven by
     - width
     - meaning
   * - ``reg_req``
     - ring node
     - 1
     - a request is offered
   * - ``reg_write``
     - ring node
     - 1
     - the request is a write
   * - ``reg_addr``
     - ring node
     - 12
     - register byte address
   * - ``reg_wdata``
     - ring node
     - 32
     - write data
   * - ``reg_ack``
     - register block
     - 1
     - the access is done
   * - ``reg_error``
     - register block
     - 1
     - unknown address or write to a read-only register
   * - ``reg_rdata``
     - register block
     - 32
     - read data

The node raises ``reg_req`` only while its synchronised ``reg_ack`` is low,
and the request word stays unchanged from the take until the node lowers
``reg_req``. The register block sees ``reg_req`` through two flops and copies
the word into its own flops behind a clock gate in that cycle. In the next
cycle it does the access, loads ``reg_error`` and ``reg_rdata``, and raises
``reg_ack``. These stay unchanged until the next request, and ``reg_ack``
falls in the cycle after the block sees ``reg_req`` low. The node sees
``reg_ack`` through two flops, copies the response (the read data into the
data register that held the write data) and lowers ``reg_req``.

The request word in the node and the response word in the register block
have no reset. They are only data, qualified by the request and the
acknowledge, and the other side may go on seeing the old request or
acknowledge through its synchroniser for a few cycles after a reset. A reset
therefore lowers the request or acknowledge and leaves the word as it was, so
every copy is a whole word. A word changes only in the normal course of its
handshake, never at a reset.

The node holds a done response for two ring cycles before it puts it out. A
core reset that comes just after the access reaches the node's in-reset flag
within three ring edges, so the response is then turned into an error, as it
is for an access that the reset cut.

Core reset at the ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node needs to see every core reset, even one far shorter than a ring
cycle. ``core_rst_n`` therefore clears a second reset synchroniser that is
clocked by ``ring_clk``. Its output falls at the second or third ring edge
after the pin falls and rises at the fourth after the pin rises, and a
five-bit counter keeps the node's in-reset flag up for 16 ring cycles after
that. The flag rises at most three ring edges
after ``core_rst_n`` falls and falls 20 or 21 ring edges after it rises.

While the flag is up, the node lowers a raised ``reg_req`` and turns a held
request, a newly taken one, or a response not yet sent into an error
response, which goes into the next empty slot.

A request that the node raised just before it saw the reset could still
reach a register block that has already come out of a short reset. The
register block therefore ignores ``reg_req`` for 128 core cycles (142 ns)
after its reset ends, which is longer than the four ring cycles (40 ns) the
node takes to withdraw the request. As an example, a 2 ns pulse on
``core_rst_n`` while a write to RECENT is raised gives an error response,
and RECENT keeps its reset value.

The flag also outlasts that quiet time. The node raises its first request
after a core reset at least 20 ring cycles (200 ns) after ``core_rst_n``
rises, and the register block is ready 132 core cycles (147 ns) after it, so
that request never has to wait in the register block.

Recovery from a reset of one side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - reset
     - state of the transfer
     - outcome
   * - core
     - request held, not yet raised
     - The node answers with an error, and nothing reaches the registers.
   * - core
     - ``reg_req`` high, access not done
     - The node withdraws the request and answers with an error. The register
       block, in reset or in its quiet time, never serves it.
   * - core
     - access done, ``reg_ack`` high
     - The access took place before the reset, which then cleared the
       registers. ``reg_ack`` falls with the reset and the node answers with
       an error.
   * - core
     - response waiting for an empty slot
     - The response becomes an error if the flag rises before the slot
       arrives.
   * - ring
     - request held, not yet raised
     - The request is lost without a response.
   * - ring
     - ``reg_req`` high
     - The request is lost without a response. If the register block had
       already seen it, the access completes with the whole word, and
       ``reg_ack`` falls once the block sees ``reg_req`` low.
   * - ring
     - ``reg_ack`` high, or response waiting
     - The response is lost, and the access took effect.

A ring reset clears ``reg_req`` at the edge where it takes effect and leaves the request
word alone. The register block may see ``reg_req`` high for up to three core
cycles after it fell, and if it starts the access in that time it captures the
word as the host sent it. The ring domain stays in reset for at least two
edges, so the next take, which is the first change to the word, comes at
least two ring cycles after ``reg_req`` fell. After the reset the node takes
the slot of the first cycle as usual, but raises no request until its
synchronisers hold real samples (two cycles) and the old ``reg_ack`` is low.

A ring reset also clears the node's stretch of the core reset. When a ring
reset ends shortly after a core reset, the node can raise a request while the
register block is still in its quiet time. That request waits and is
served with its whole word once the quiet time is over, and a second ring
reset in the meantime either withdraws it unserved or lets it be served as
above.

These margins rest on the clock ratio. The quiet time needs four ring cycles
and three core cycles to be under 131 core cycles, the stretched flag needs
20 ring cycles to be over 132 core cycles, and the word hold needs three core
cycles to be under two ring cycles. All three hold while ``core_clk`` is 7 to
30 times faster than ``ring_clk``, and the product has 9.

Register block
~~~~~~~~~~~~~~

The register map is the one in the Dalby-DFS interface. Only the listed bits
have flops, so unlisted bits read zero. An address that is not in the map,
including one that is not a multiple of four, gives an error, and so does a
write to ID, MISSED, COMMANDS or READS. Neither changes a register. In
release 1.0 address 0x014 is outside the map, and from release 1.1 it holds
UNDERRUN (below).
Configuration registers drive ``cfg`` straight from their flops, and a write
takes effect at the edge that raises ``reg_ack``.

Every register group with a common enable has its own ``dfs_clock_gate``.
Each gate except the response's is also open while the core is in reset, so
that the synchronous reset reaches its flops.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - group
     - gates
     - enabled by
   * - request word copy
     - 1
     - the cycle that starts an access
   * - ``reg_error``, ``reg_rdata``
     - 1
     - the access cycle
   * - CTRL, TIMING0, TIMING1, SCHED, RECENT, CREDIT, PIXEL, FRAME, GUARD
     - 9
     - a write to the register
   * - BASE, STRIDE and WIDTH of each plane
     - 12
     - a write to the register
   * - COMMANDS and READS, lower and upper halves
     - 4
     - the event, or the carry out of the lower half
   * - MISSED
     - 1
     - the event while MISSED is below 0xFFFF

The three event pulses (``cmd_transfer``, ``read_transfer``,
``missed_line``) are registered before they reach the gates, because a
transfer pulse can depend on ``mc_cmd_ready`` and would reach the gate late.
The counters therefore step one cycle after the event. A 32-bit increment does
not fit a 900 MHz cycle at SS with margin, so COMMANDS and READS count in two
16-bit halves, and the upper half counts the carry one cycle after the lower
half wraps. An access that falls into that cycle waits one cycle, so a read
never sees the halves out of step.

Underrun flags (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds UNDERRUN, one flag per plane, next to MISSED. The command
port copies the plane field of the offered command (bits [34:33] of
``mc_cmd_data``) with the rest of the offered command, and the sequencer
registers it as ``missed_plane`` beside ``missed_line``. The register block
registers both again, so that a flag sets at the same edge at which MISSED
counts the line. MISSED stops at 0xFFFF, but the flags still set.

The four flags are plain flops on the ungated core clock with a synchronous
reset. In each cycle a flag is cleared by a write of 1 to it and set by a
counted line of its plane, and the set wins, so a line that is counted in the
cycle of a clear is not lost. The read value comes from the flags before the
edge, as for every other register.

The flags cost ten flops (two each for the plane in the command port, the
sequencer and the register block, and the four flags) and about 170 gates,
most of them in the new read data of bits 3 to 0 and the new decode of
0x014. Release 1.1 is built as an ECO on the routed database of release 1.0
(run record "Underrun ECO, release 1.1"), so its RTL differs from release
1.0's only by these flops and their logic.

Reset synchronisers and wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dfs_reset_sync`` has four flops. The pin clears the first two
asynchronously, the first loads a one and the second copies it. Two plain
flops follow, so that the output both falls and rises at a clock edge and
reaches the domain's synchronous resets as an ordinary timed path. A reset
that fell asynchronously into those resets could reach some flops before an
edge and others after it, and a port could then offer half a command. If the
pin falls between edges j - 1 and j, the output falls after edge j + 1, and
if the pin rises between edges k and k + 1, the output rises after edge
k + 4. A pulse of any length keeps the output low for at least two cycles.
With ``test_mode`` high the output rises with the pin and falls after the
second edge, as in functional mode. The two cleared flops of
each instance are the design's only flops with an asynchronous reset and the
only ones that are not scan flops.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - instance
     - clock
     - pin
     - resets
   * - ``u_core_reset_sync``
     - ``core_clk``
     - ``core_rst_n``
     - the core domain
   * - ``u_pix_reset_sync``
     - ``pix_clk``
     - ``pix_rst_n``
     - the pixel domain
   * - ``u_ring_reset_sync``
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring node
   * - ``u_ring_node.u_core_reset_sync``
     - ``ring_clk``
     - ``core_rst_n``
     - no flops, it feeds the node's in-reset flag

``dfs_sync_bit`` is a chain of ``STAGES`` flops (two in every use) with a
synchronous reset to zero. It carries ``reg_req``, ``reg_ack``, and the
snapshot request and acknowledge.
``dfs_clock_gate`` is one ``ICGx1_ASAP7_75t_L`` with ``scan_en`` on its test
enable, so every gate is open during shift.
