# Parts of the sign-off configuration that every level of oder_btq shares, whatever its outline: the
# SRAM models, the scan ports, the lockup latches, the unread APB bits and the clock crossings

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# Scan ports stand in the RTL with scan_out tied low; the chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# Lockup latches where a scan chain passes from apb_clk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while its launching clock is low, holds the scan data for half a cycle where a chain changes clock"

# APB bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so paddr[1:0] are not decoded, and no writable register is wider than AGING_PERIOD's 17 bits, so pwdata[31:17] are not stored"

# APB crossing: a four-phase request and acknowledge handshake, and the core's ready state, each
# through a two-flop synchronizer (btq_sync)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_ready"]
reason = "handshake request into clk, acknowledge and core ready into apb_clk, each through btq_sync"

# Address, write data and direction are held in the APB domain while the request is up, and the
# core takes them only on the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "held from the request until the access ends; the core side loads them only on the edge of the synchronized request"

# Read data and error are held in the core domain while the acknowledge is up, and the APB side
# takes them only on the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_error"]
reason = "loaded only when the core side starts an access, which needs a request raised after the APB side saw the last acknowledge fall and, after a core reset, waits for the end of clearing, so they hold while the synchronized acknowledge can be high; the APB side loads them only on the synchronized acknowledge"

# Reset pins, each into the two-flop reset synchronizer of its domain. In test mode the pins bypass
# the synchronizers, so these entries hold in functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin enters only its domain's btq_reset_sync"

# The APB domain's synchronized reset, taken into the core domain through a two-flop synchronizer so
# that an APB reset alone abandons the core side of an access
[[crossing]]
scheme = "reset"
from = ["u_apb_reset.held"]
modes = ["func"]
reason = "the APB domain's reset enters the core domain only through u_apb.u_sync_alive"
