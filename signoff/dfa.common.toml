[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection attributes are accepted and not used"

# resets, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset sets the core reset flag of the APB side at once and is released through a pclk reset synchronizer"

# resets, test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset on the scan clock"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "request level from the APB side, two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge level from the core, two-flop synchronizer on the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.interrupt_level"]
reason = "registered interrupt level from the core, two-flop synchronizer ahead of irq"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_data", "u_apb.request_strobe"]
reason = "held while the request is up, used by the core only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
reason = "held until the next access, captured on the APB side only once its synchronized acknowledge is high"

# coverage: guards and arms that no input reaches
[[coverage.exclude]]
module = "dfa_rotate"
text = ["scaled_re > LIMIT_HIGH", "scaled_re < LIMIT_LOW", "scaled_im > LIMIT_HIGH", "scaled_im < LIMIT_LOW"]
reason = "saturation guard of the rotation lane; the load shift from the trace keeps every entry of A and V of a positive semidefinite covariance below 2^22, so no window reaches 2^23"

[[coverage.exclude]]
module = "dfa_angle"
text = ["diagonal_p_sum > LIMIT_HIGH", "diagonal_p_sum < LIMIT_LOW", "diagonal_q_sum > LIMIT_HIGH", "diagonal_q_sum < LIMIT_LOW"]
reason = "saturation guard of app and aqq, which are eigenvalues of a 2x2 block of A and lie between 0 and the scaled trace, below 2^22"

[[coverage.exclude]]
module = "dfa_eigen"
text = ["load_scaled > LIMIT_HIGH", "load_scaled < LIMIT_LOW"]
reason = "saturation guard of the load; no entry of a positive semidefinite matrix exceeds its trace, from whose bit length the shift is taken"

[[coverage.exclude]]
module = "dfa_angle"
text = ["default: arctangent_next"]
reason = "the iteration counter runs from 0 to 23 and each value has its own table entry"

[[coverage.exclude]]
module = "dfa_regs"
text = ["default: read_value"]
reason = "the APB side ends accesses to indexes above 11 with pslverr itself and raises no request for them"

# The chip's TopMetal2 grid is assumed to run east to west across the block, VDD and VSS alternating,
# each net every 151.2 um, first at 37.8 um (VDD) and 113.4 um (VSS) above the core's lower edge.
# The feed points are its crossings with the block's TopMetal1 straps (pitch 50.4 um), as the grid
# stage drew them; make power-sources prints them again after a change of the outline.
[power]
sources.VDD = [
  ["TopMetal1", 47.40, 45.36], ["TopMetal1", 97.80, 45.36], ["TopMetal1", 148.20, 45.36], ["TopMetal1", 198.60, 45.36], ["TopMetal1", 249.00, 45.36], ["TopMetal1", 299.40, 45.36],
  ["TopMetal1", 349.80, 45.36], ["TopMetal1", 400.20, 45.36], ["TopMetal1", 450.60, 45.36], ["TopMetal1", 501.00, 45.36], ["TopMetal1", 551.40, 45.36], ["TopMetal1", 601.80, 45.36],
  ["TopMetal1", 652.20, 45.36], ["TopMetal1", 702.60, 45.36], ["TopMetal1", 753.00, 45.36], ["TopMetal1", 803.40, 45.36], ["TopMetal1", 853.80, 45.36], ["TopMetal1", 904.20, 45.36],
  ["TopMetal1", 954.60, 45.36], ["TopMetal1", 1005.00, 45.36], ["TopMetal1", 1055.40, 45.36], ["TopMetal1", 1105.80, 45.36], ["TopMetal1", 1156.20, 45.36], ["TopMetal1", 1206.60, 45.36],
  ["TopMetal1", 1257.00, 45.36], ["TopMetal1", 1307.40, 45.36], ["TopMetal1", 1357.80, 45.36], ["TopMetal1", 1408.20, 45.36], ["TopMetal1", 1458.60, 45.36], ["TopMetal1", 1509.00, 45.36],
  ["TopMetal1", 1559.40, 45.36], ["TopMetal1", 1609.80, 45.36], ["TopMetal1", 1660.20, 45.36], ["TopMetal1", 1710.60, 45.36], ["TopMetal1", 1761.00, 45.36], ["TopMetal1", 1811.40, 45.36],
  ["TopMetal1", 1861.80, 45.36], ["TopMetal1", 1912.20, 45.36], ["TopMetal1", 1962.60, 45.36], ["TopMetal1", 2013.00, 45.36], ["TopMetal1", 2063.40, 45.36], ["TopMetal1", 2113.80, 45.36],
  ["TopMetal1", 2164.20, 45.36], ["TopMetal1", 2214.60, 45.36], ["TopMetal1", 2265.00, 45.36], ["TopMetal1", 2315.40, 45.36], ["TopMetal1", 2365.80, 45.36], ["TopMetal1", 2416.20, 45.36],
  ["TopMetal1", 2466.60, 45.36], ["TopMetal1", 2517.00, 45.36], ["TopMetal1", 2567.40, 45.36], ["TopMetal1", 2617.80, 45.36], ["TopMetal1", 2668.20, 45.36], ["TopMetal1", 2718.60, 45.36],
  ["TopMetal1", 47.40, 196.56], ["TopMetal1", 97.80, 196.56], ["TopMetal1", 148.20, 196.56], ["TopMetal1", 198.60, 196.56], ["TopMetal1", 249.00, 196.56], ["TopMetal1", 299.40, 196.56],
  ["TopMetal1", 349.80, 196.56], ["TopMetal1", 400.20, 196.56], ["TopMetal1", 450.60, 196.56], ["TopMetal1", 501.00, 196.56], ["TopMetal1", 551.40, 196.56], ["TopMetal1", 601.80, 196.56],
  ["TopMetal1", 652.20, 196.56], ["TopMetal1", 702.60, 196.56], ["TopMetal1", 753.00, 196.56], ["TopMetal1", 803.40, 196.56], ["TopMetal1", 853.80, 196.56], ["TopMetal1", 904.20, 196.56],
  ["TopMetal1", 954.60, 196.56], ["TopMetal1", 1005.00, 196.56], ["TopMetal1", 1055.40, 196.56], ["TopMetal1", 1105.80, 196.56], ["TopMetal1", 1156.20, 196.56], ["TopMetal1", 1206.60, 196.56],
  ["TopMetal1", 1257.00, 196.56], ["TopMetal1", 1307.40, 196.56], ["TopMetal1", 1357.80, 196.56], ["TopMetal1", 1408.20, 196.56], ["TopMetal1", 1458.60, 196.56], ["TopMetal1", 1509.00, 196.56],
  ["TopMetal1", 1559.40, 196.56], ["TopMetal1", 1609.80, 196.56], ["TopMetal1", 1660.20, 196.56], ["TopMetal1", 1710.60, 196.56], ["TopMetal1", 1761.00, 196.56], ["TopMetal1", 1811.40, 196.56],
  ["TopMetal1", 1861.80, 196.56], ["TopMetal1", 1912.20, 196.56], ["TopMetal1", 1962.60, 196.56], ["TopMetal1", 2013.00, 196.56], ["TopMetal1", 2063.40, 196.56], ["TopMetal1", 2113.80, 196.56],
  ["TopMetal1", 2164.20, 196.56], ["TopMetal1", 2214.60, 196.56], ["TopMetal1", 2265.00, 196.56], ["TopMetal1", 2315.40, 196.56], ["TopMetal1", 2365.80, 196.56], ["TopMetal1", 2416.20, 196.56],
  ["TopMetal1", 2466.60, 196.56], ["TopMetal1", 2517.00, 196.56], ["TopMetal1", 2567.40, 196.56], ["TopMetal1", 2617.80, 196.56], ["TopMetal1", 2668.20, 196.56], ["TopMetal1", 2718.60, 196.56],
  ["TopMetal1", 47.40, 347.76], ["TopMetal1", 97.80, 347.76], ["TopMetal1", 148.20, 347.76], ["TopMetal1", 198.60, 347.76], ["TopMetal1", 249.00, 347.76], ["TopMetal1", 299.40, 347.76],
  ["TopMetal1", 349.80, 347.76], ["TopMetal1", 400.20, 347.76], ["TopMetal1", 450.60, 347.76], ["TopMetal1", 501.00, 347.76], ["TopMetal1", 551.40, 347.76], ["TopMetal1", 601.80, 347.76],
  ["TopMetal1", 652.20, 347.76], ["TopMetal1", 702.60, 347.76], ["TopMetal1", 753.00, 347.76], ["TopMetal1", 803.40, 347.76], ["TopMetal1", 853.80, 347.76], ["TopMetal1", 904.20, 347.76],
  ["TopMetal1", 954.60, 347.76], ["TopMetal1", 1005.00, 347.76], ["TopMetal1", 1055.40, 347.76], ["TopMetal1", 1105.80, 347.76], ["TopMetal1", 1156.20, 347.76], ["TopMetal1", 1206.60, 347.76],
  ["TopMetal1", 1257.00, 347.76], ["TopMetal1", 1307.40, 347.76], ["TopMetal1", 1357.80, 347.76], ["TopMetal1", 1408.20, 347.76], ["TopMetal1", 1458.60, 347.76], ["TopMetal1", 1509.00, 347.76],
  ["TopMetal1", 1559.40, 347.76], ["TopMetal1", 1609.80, 347.76], ["TopMetal1", 1660.20, 347.76], ["TopMetal1", 1710.60, 347.76], ["TopMetal1", 1761.00, 347.76], ["TopMetal1", 1811.40, 347.76],
  ["TopMetal1", 1861.80, 347.76], ["TopMetal1", 1912.20, 347.76], ["TopMetal1", 1962.60, 347.76], ["TopMetal1", 2013.00, 347.76], ["TopMetal1", 2063.40, 347.76], ["TopMetal1", 2113.80, 347.76],
  ["TopMetal1", 2164.20, 347.76], ["TopMetal1", 2214.60, 347.76], ["TopMetal1", 2265.00, 347.76], ["TopMetal1", 2315.40, 347.76], ["TopMetal1", 2365.80, 347.76], ["TopMetal1", 2416.20, 347.76],
  ["TopMetal1", 2466.60, 347.76], ["TopMetal1", 2517.00, 347.76], ["TopMetal1", 2567.40, 347.76], ["TopMetal1", 2617.80, 347.76], ["TopMetal1", 2668.20, 347.76], ["TopMetal1", 2718.60, 347.76],
  ["TopMetal1", 47.40, 498.96], ["TopMetal1", 97.80, 498.96], ["TopMetal1", 148.20, 498.96], ["TopMetal1", 198.60, 498.96], ["TopMetal1", 249.00, 498.96], ["TopMetal1", 299.40, 498.96],
  ["TopMetal1", 349.80, 498.96], ["TopMetal1", 400.20, 498.96], ["TopMetal1", 450.60, 498.96], ["TopMetal1", 501.00, 498.96], ["TopMetal1", 551.40, 498.96], ["TopMetal1", 601.80, 498.96],
  ["TopMetal1", 652.20, 498.96], ["TopMetal1", 702.60, 498.96], ["TopMetal1", 753.00, 498.96], ["TopMetal1", 803.40, 498.96], ["TopMetal1", 853.80, 498.96], ["TopMetal1", 904.20, 498.96],
  ["TopMetal1", 954.60, 498.96], ["TopMetal1", 1005.00, 498.96], ["TopMetal1", 1055.40, 498.96], ["TopMetal1", 1105.80, 498.96], ["TopMetal1", 1156.20, 498.96], ["TopMetal1", 1206.60, 498.96],
  ["TopMetal1", 1257.00, 498.96], ["TopMetal1", 1307.40, 498.96], ["TopMetal1", 1357.80, 498.96], ["TopMetal1", 1408.20, 498.96], ["TopMetal1", 1458.60, 498.96], ["TopMetal1", 1509.00, 498.96],
  ["TopMetal1", 1559.40, 498.96], ["TopMetal1", 1609.80, 498.96], ["TopMetal1", 1660.20, 498.96], ["TopMetal1", 1710.60, 498.96], ["TopMetal1", 1761.00, 498.96], ["TopMetal1", 1811.40, 498.96],
  ["TopMetal1", 1861.80, 498.96], ["TopMetal1", 1912.20, 498.96], ["TopMetal1", 1962.60, 498.96], ["TopMetal1", 2013.00, 498.96], ["TopMetal1", 2063.40, 498.96], ["TopMetal1", 2113.80, 498.96],
  ["TopMetal1", 2164.20, 498.96], ["TopMetal1", 2214.60, 498.96], ["TopMetal1", 2265.00, 498.96], ["TopMetal1", 2315.40, 498.96], ["TopMetal1", 2365.80, 498.96], ["TopMetal1", 2416.20, 498.96],
  ["TopMetal1", 2466.60, 498.96], ["TopMetal1", 2517.00, 498.96], ["TopMetal1", 2567.40, 498.96], ["TopMetal1", 2617.80, 498.96], ["TopMetal1", 2668.20, 498.96], ["TopMetal1", 2718.60, 498.96],
  ["TopMetal1", 47.40, 650.16], ["TopMetal1", 97.80, 650.16], ["TopMetal1", 148.20, 650.16], ["TopMetal1", 198.60, 650.16], ["TopMetal1", 249.00, 650.16], ["TopMetal1", 299.40, 650.16],
  ["TopMetal1", 349.80, 650.16], ["TopMetal1", 400.20, 650.16], ["TopMetal1", 450.60, 650.16], ["TopMetal1", 501.00, 650.16], ["TopMetal1", 551.40, 650.16], ["TopMetal1", 601.80, 650.16],
  ["TopMetal1", 652.20, 650.16], ["TopMetal1", 702.60, 650.16], ["TopMetal1", 753.00, 650.16], ["TopMetal1", 803.40, 650.16], ["TopMetal1", 853.80, 650.16], ["TopMetal1", 904.20, 650.16],
  ["TopMetal1", 954.60, 650.16], ["TopMetal1", 1005.00, 650.16], ["TopMetal1", 1055.40, 650.16], ["TopMetal1", 1105.80, 650.16], ["TopMetal1", 1156.20, 650.16], ["TopMetal1", 1206.60, 650.16],
  ["TopMetal1", 1257.00, 650.16], ["TopMetal1", 1307.40, 650.16], ["TopMetal1", 1357.80, 650.16], ["TopMetal1", 1408.20, 650.16], ["TopMetal1", 1458.60, 650.16], ["TopMetal1", 1509.00, 650.16],
  ["TopMetal1", 1559.40, 650.16], ["TopMetal1", 1609.80, 650.16], ["TopMetal1", 1660.20, 650.16], ["TopMetal1", 1710.60, 650.16], ["TopMetal1", 1761.00, 650.16], ["TopMetal1", 1811.40, 650.16],
  ["TopMetal1", 1861.80, 650.16], ["TopMetal1", 1912.20, 650.16], ["TopMetal1", 1962.60, 650.16], ["TopMetal1", 2013.00, 650.16], ["TopMetal1", 2063.40, 650.16], ["TopMetal1", 2113.80, 650.16],
  ["TopMetal1", 2164.20, 650.16], ["TopMetal1", 2214.60, 650.16], ["TopMetal1", 2265.00, 650.16], ["TopMetal1", 2315.40, 650.16], ["TopMetal1", 2365.80, 650.16], ["TopMetal1", 2416.20, 650.16],
  ["TopMetal1", 2466.60, 650.16], ["TopMetal1", 2517.00, 650.16], ["TopMetal1", 2567.40, 650.16], ["TopMetal1", 2617.80, 650.16], ["TopMetal1", 2668.20, 650.16], ["TopMetal1", 2718.60, 650.16],
  ["TopMetal1", 47.40, 801.36], ["TopMetal1", 97.80, 801.36], ["TopMetal1", 148.20, 801.36], ["TopMetal1", 198.60, 801.36], ["TopMetal1", 249.00, 801.36], ["TopMetal1", 299.40, 801.36],
  ["TopMetal1", 349.80, 801.36], ["TopMetal1", 400.20, 801.36], ["TopMetal1", 450.60, 801.36], ["TopMetal1", 501.00, 801.36], ["TopMetal1", 551.40, 801.36], ["TopMetal1", 601.80, 801.36],
  ["TopMetal1", 652.20, 801.36], ["TopMetal1", 702.60, 801.36], ["TopMetal1", 753.00, 801.36], ["TopMetal1", 803.40, 801.36], ["TopMetal1", 853.80, 801.36], ["TopMetal1", 904.20, 801.36],
  ["TopMetal1", 954.60, 801.36], ["TopMetal1", 1005.00, 801.36], ["TopMetal1", 1055.40, 801.36], ["TopMetal1", 1105.80, 801.36], ["TopMetal1", 1156.20, 801.36], ["TopMetal1", 1206.60, 801.36],
  ["TopMetal1", 1257.00, 801.36], ["TopMetal1", 1307.40, 801.36], ["TopMetal1", 1357.80, 801.36], ["TopMetal1", 1408.20, 801.36], ["TopMetal1", 1458.60, 801.36], ["TopMetal1", 1509.00, 801.36],
  ["TopMetal1", 1559.40, 801.36], ["TopMetal1", 1609.80, 801.36], ["TopMetal1", 1660.20, 801.36], ["TopMetal1", 1710.60, 801.36], ["TopMetal1", 1761.00, 801.36], ["TopMetal1", 1811.40, 801.36],
  ["TopMetal1", 1861.80, 801.36], ["TopMetal1", 1912.20, 801.36], ["TopMetal1", 1962.60, 801.36], ["TopMetal1", 2013.00, 801.36], ["TopMetal1", 2063.40, 801.36], ["TopMetal1", 2113.80, 801.36],
  ["TopMetal1", 2164.20, 801.36], ["TopMetal1", 2214.60, 801.36], ["TopMetal1", 2265.00, 801.36], ["TopMetal1", 2315.40, 801.36], ["TopMetal1", 2365.80, 801.36], ["TopMetal1", 2416.20, 801.36],
  ["TopMetal1", 2466.60, 801.36], ["TopMetal1", 2517.00, 801.36], ["TopMetal1", 2567.40, 801.36], ["TopMetal1", 2617.80, 801.36], ["TopMetal1", 2668.20, 801.36], ["TopMetal1", 2718.60, 801.36],
  ["TopMetal1", 47.40, 952.56], ["TopMetal1", 97.80, 952.56], ["TopMetal1", 148.20, 952.56], ["TopMetal1", 198.60, 952.56], ["TopMetal1", 249.00, 952.56], ["TopMetal1", 299.40, 952.56],
  ["TopMetal1", 349.80, 952.56], ["TopMetal1", 400.20, 952.56], ["TopMetal1", 450.60, 952.56], ["TopMetal1", 501.00, 952.56], ["TopMetal1", 551.40, 952.56], ["TopMetal1", 601.80, 952.56],
  ["TopMetal1", 652.20, 952.56], ["TopMetal1", 702.60, 952.56], ["TopMetal1", 753.00, 952.56], ["TopMetal1", 803.40, 952.56], ["TopMetal1", 853.80, 952.56], ["TopMetal1", 904.20, 952.56],
  ["TopMetal1", 954.60, 952.56], ["TopMetal1", 1005.00, 952.56], ["TopMetal1", 1055.40, 952.56], ["TopMetal1", 1105.80, 952.56], ["TopMetal1", 1156.20, 952.56], ["TopMetal1", 1206.60, 952.56],
  ["TopMetal1", 1257.00, 952.56], ["TopMetal1", 1307.40, 952.56], ["TopMetal1", 1357.80, 952.56], ["TopMetal1", 1408.20, 952.56], ["TopMetal1", 1458.60, 952.56], ["TopMetal1", 1509.00, 952.56],
  ["TopMetal1", 1559.40, 952.56], ["TopMetal1", 1609.80, 952.56], ["TopMetal1", 1660.20, 952.56], ["TopMetal1", 1710.60, 952.56], ["TopMetal1", 1761.00, 952.56], ["TopMetal1", 1811.40, 952.56],
  ["TopMetal1", 1861.80, 952.56], ["TopMetal1", 1912.20, 952.56], ["TopMetal1", 1962.60, 952.56], ["TopMetal1", 2013.00, 952.56], ["TopMetal1", 2063.40, 952.56], ["TopMetal1", 2113.80, 952.56],
  ["TopMetal1", 2164.20, 952.56], ["TopMetal1", 2214.60, 952.56], ["TopMetal1", 2265.00, 952.56], ["TopMetal1", 2315.40, 952.56], ["TopMetal1", 2365.80, 952.56], ["TopMetal1", 2416.20, 952.56],
  ["TopMetal1", 2466.60, 952.56], ["TopMetal1", 2517.00, 952.56], ["TopMetal1", 2567.40, 952.56], ["TopMetal1", 2617.80, 952.56], ["TopMetal1", 2668.20, 952.56], ["TopMetal1", 2718.60, 952.56],
  ["TopMetal1", 47.40, 1103.76], ["TopMetal1", 97.80, 1103.76], ["TopMetal1", 148.20, 1103.76], ["TopMetal1", 198.60, 1103.76], ["TopMetal1", 249.00, 1103.76], ["TopMetal1", 299.40, 1103.76],
  ["TopMetal1", 349.80, 1103.76], ["TopMetal1", 400.20, 1103.76], ["TopMetal1", 450.60, 1103.76], ["TopMetal1", 501.00, 1103.76], ["TopMetal1", 551.40, 1103.76], ["TopMetal1", 601.80, 1103.76],
  ["TopMetal1", 652.20, 1103.76], ["TopMetal1", 702.60, 1103.76], ["TopMetal1", 753.00, 1103.76], ["TopMetal1", 803.40, 1103.76], ["TopMetal1", 853.80, 1103.76], ["TopMetal1", 904.20, 1103.76],
  ["TopMetal1", 954.60, 1103.76], ["TopMetal1", 1005.00, 1103.76], ["TopMetal1", 1055.40, 1103.76], ["TopMetal1", 1105.80, 1103.76], ["TopMetal1", 1156.20, 1103.76], ["TopMetal1", 1206.60, 1103.76],
  ["TopMetal1", 1257.00, 1103.76], ["TopMetal1", 1307.40, 1103.76], ["TopMetal1", 1357.80, 1103.76], ["TopMetal1", 1408.20, 1103.76], ["TopMetal1", 1458.60, 1103.76], ["TopMetal1", 1509.00, 1103.76],
  ["TopMetal1", 1559.40, 1103.76], ["TopMetal1", 1609.80, 1103.76], ["TopMetal1", 1660.20, 1103.76], ["TopMetal1", 1710.60, 1103.76], ["TopMetal1", 1761.00, 1103.76], ["TopMetal1", 1811.40, 1103.76],
  ["TopMetal1", 1861.80, 1103.76], ["TopMetal1", 1912.20, 1103.76], ["TopMetal1", 1962.60, 1103.76], ["TopMetal1", 2013.00, 1103.76], ["TopMetal1", 2063.40, 1103.76], ["TopMetal1", 2113.80, 1103.76],
  ["TopMetal1", 2164.20, 1103.76], ["TopMetal1", 2214.60, 1103.76], ["TopMetal1", 2265.00, 1103.76], ["TopMetal1", 2315.40, 1103.76], ["TopMetal1", 2365.80, 1103.76], ["TopMetal1", 2416.20, 1103.76],
  ["TopMetal1", 2466.60, 1103.76], ["TopMetal1", 2517.00, 1103.76], ["TopMetal1", 2567.40, 1103.76], ["TopMetal1", 2617.80, 1103.76], ["TopMetal1", 2668.20, 1103.76], ["TopMetal1", 2718.60, 1103.76],
  ["TopMetal1", 47.40, 1254.96], ["TopMetal1", 97.80, 1254.96], ["TopMetal1", 148.20, 1254.96], ["TopMetal1", 198.60, 1254.96], ["TopMetal1", 249.00, 1254.96], ["TopMetal1", 299.40, 1254.96],
  ["TopMetal1", 349.80, 1254.96], ["TopMetal1", 400.20, 1254.96], ["TopMetal1", 450.60, 1254.96], ["TopMetal1", 501.00, 1254.96], ["TopMetal1", 551.40, 1254.96], ["TopMetal1", 601.80, 1254.96],
  ["TopMetal1", 652.20, 1254.96], ["TopMetal1", 702.60, 1254.96], ["TopMetal1", 753.00, 1254.96], ["TopMetal1", 803.40, 1254.96], ["TopMetal1", 853.80, 1254.96], ["TopMetal1", 904.20, 1254.96],
  ["TopMetal1", 954.60, 1254.96], ["TopMetal1", 1005.00, 1254.96], ["TopMetal1", 1055.40, 1254.96], ["TopMetal1", 1105.80, 1254.96], ["TopMetal1", 1156.20, 1254.96], ["TopMetal1", 1206.60, 1254.96],
  ["TopMetal1", 1257.00, 1254.96], ["TopMetal1", 1307.40, 1254.96], ["TopMetal1", 1357.80, 1254.96], ["TopMetal1", 1408.20, 1254.96], ["TopMetal1", 1458.60, 1254.96], ["TopMetal1", 1509.00, 1254.96],
  ["TopMetal1", 1559.40, 1254.96], ["TopMetal1", 1609.80, 1254.96], ["TopMetal1", 1660.20, 1254.96], ["TopMetal1", 1710.60, 1254.96], ["TopMetal1", 1761.00, 1254.96], ["TopMetal1", 1811.40, 1254.96],
  ["TopMetal1", 1861.80, 1254.96], ["TopMetal1", 1912.20, 1254.96], ["TopMetal1", 1962.60, 1254.96], ["TopMetal1", 2013.00, 1254.96], ["TopMetal1", 2063.40, 1254.96], ["TopMetal1", 2113.80, 1254.96],
  ["TopMetal1", 2164.20, 1254.96], ["TopMetal1", 2214.60, 1254.96], ["TopMetal1", 2265.00, 1254.96], ["TopMetal1", 2315.40, 1254.96], ["TopMetal1", 2365.80, 1254.96], ["TopMetal1", 2416.20, 1254.96],
  ["TopMetal1", 2466.60, 1254.96], ["TopMetal1", 2517.00, 1254.96], ["TopMetal1", 2567.40, 1254.96], ["TopMetal1", 2617.80, 1254.96], ["TopMetal1", 2668.20, 1254.96], ["TopMetal1", 2718.60, 1254.96],
]
sources.VSS = [
  ["TopMetal1", 22.20, 120.96], ["TopMetal1", 72.60, 120.96], ["TopMetal1", 123.00, 120.96], ["TopMetal1", 173.40, 120.96], ["TopMetal1", 223.80, 120.96], ["TopMetal1", 274.20, 120.96],
  ["TopMetal1", 324.60, 120.96], ["TopMetal1", 375.00, 120.96], ["TopMetal1", 425.40, 120.96], ["TopMetal1", 475.80, 120.96], ["TopMetal1", 526.20, 120.96], ["TopMetal1", 576.60, 120.96],
  ["TopMetal1", 627.00, 120.96], ["TopMetal1", 677.40, 120.96], ["TopMetal1", 727.80, 120.96], ["TopMetal1", 778.20, 120.96], ["TopMetal1", 828.60, 120.96], ["TopMetal1", 879.00, 120.96],
  ["TopMetal1", 929.40, 120.96], ["TopMetal1", 979.80, 120.96], ["TopMetal1", 1030.20, 120.96], ["TopMetal1", 1080.60, 120.96], ["TopMetal1", 1131.00, 120.96], ["TopMetal1", 1181.40, 120.96],
  ["TopMetal1", 1231.80, 120.96], ["TopMetal1", 1282.20, 120.96], ["TopMetal1", 1332.60, 120.96], ["TopMetal1", 1383.00, 120.96], ["TopMetal1", 1433.40, 120.96], ["TopMetal1", 1483.80, 120.96],
  ["TopMetal1", 1534.20, 120.96], ["TopMetal1", 1584.60, 120.96], ["TopMetal1", 1635.00, 120.96], ["TopMetal1", 1685.40, 120.96], ["TopMetal1", 1735.80, 120.96], ["TopMetal1", 1786.20, 120.96],
  ["TopMetal1", 1836.60, 120.96], ["TopMetal1", 1887.00, 120.96], ["TopMetal1", 1937.40, 120.96], ["TopMetal1", 1987.80, 120.96], ["TopMetal1", 2038.20, 120.96], ["TopMetal1", 2088.60, 120.96],
  ["TopMetal1", 2139.00, 120.96], ["TopMetal1", 2189.40, 120.96], ["TopMetal1", 2239.80, 120.96], ["TopMetal1", 2290.20, 120.96], ["TopMetal1", 2340.60, 120.96], ["TopMetal1", 2391.00, 120.96],
  ["TopMetal1", 2441.40, 120.96], ["TopMetal1", 2491.80, 120.96], ["TopMetal1", 2542.20, 120.96], ["TopMetal1", 2592.60, 120.96], ["TopMetal1", 2643.00, 120.96], ["TopMetal1", 2693.40, 120.96],
  ["TopMetal1", 2743.80, 120.96], ["TopMetal1", 22.20, 272.16], ["TopMetal1", 72.60, 272.16], ["TopMetal1", 123.00, 272.16], ["TopMetal1", 173.40, 272.16], ["TopMetal1", 223.80, 272.16],
  ["TopMetal1", 274.20, 272.16], ["TopMetal1", 324.60, 272.16], ["TopMetal1", 375.00, 272.16], ["TopMetal1", 425.40, 272.16], ["TopMetal1", 475.80, 272.16], ["TopMetal1", 526.20, 272.16],
  ["TopMetal1", 576.60, 272.16], ["TopMetal1", 627.00, 272.16], ["TopMetal1", 677.40, 272.16], ["TopMetal1", 727.80, 272.16], ["TopMetal1", 778.20, 272.16], ["TopMetal1", 828.60, 272.16],
  ["TopMetal1", 879.00, 272.16], ["TopMetal1", 929.40, 272.16], ["TopMetal1", 979.80, 272.16], ["TopMetal1", 1030.20, 272.16], ["TopMetal1", 1080.60, 272.16], ["TopMetal1", 1131.00, 272.16],
  ["TopMetal1", 1181.40, 272.16], ["TopMetal1", 1231.80, 272.16], ["TopMetal1", 1282.20, 272.16], ["TopMetal1", 1332.60, 272.16], ["TopMetal1", 1383.00, 272.16], ["TopMetal1", 1433.40, 272.16],
  ["TopMetal1", 1483.80, 272.16], ["TopMetal1", 1534.20, 272.16], ["TopMetal1", 1584.60, 272.16], ["TopMetal1", 1635.00, 272.16], ["TopMetal1", 1685.40, 272.16], ["TopMetal1", 1735.80, 272.16],
  ["TopMetal1", 1786.20, 272.16], ["TopMetal1", 1836.60, 272.16], ["TopMetal1", 1887.00, 272.16], ["TopMetal1", 1937.40, 272.16], ["TopMetal1", 1987.80, 272.16], ["TopMetal1", 2038.20, 272.16],
  ["TopMetal1", 2088.60, 272.16], ["TopMetal1", 2139.00, 272.16], ["TopMetal1", 2189.40, 272.16], ["TopMetal1", 2239.80, 272.16], ["TopMetal1", 2290.20, 272.16], ["TopMetal1", 2340.60, 272.16],
  ["TopMetal1", 2391.00, 272.16], ["TopMetal1", 2441.40, 272.16], ["TopMetal1", 2491.80, 272.16], ["TopMetal1", 2542.20, 272.16], ["TopMetal1", 2592.60, 272.16], ["TopMetal1", 2643.00, 272.16],
  ["TopMetal1", 2693.40, 272.16], ["TopMetal1", 2743.80, 272.16], ["TopMetal1", 22.20, 423.36], ["TopMetal1", 72.60, 423.36], ["TopMetal1", 123.00, 423.36], ["TopMetal1", 173.40, 423.36],
  ["TopMetal1", 223.80, 423.36], ["TopMetal1", 274.20, 423.36], ["TopMetal1", 324.60, 423.36], ["TopMetal1", 375.00, 423.36], ["TopMetal1", 425.40, 423.36], ["TopMetal1", 475.80, 423.36],
  ["TopMetal1", 526.20, 423.36], ["TopMetal1", 576.60, 423.36], ["TopMetal1", 627.00, 423.36], ["TopMetal1", 677.40, 423.36], ["TopMetal1", 727.80, 423.36], ["TopMetal1", 778.20, 423.36],
  ["TopMetal1", 828.60, 423.36], ["TopMetal1", 879.00, 423.36], ["TopMetal1", 929.40, 423.36], ["TopMetal1", 979.80, 423.36], ["TopMetal1", 1030.20, 423.36], ["TopMetal1", 1080.60, 423.36],
  ["TopMetal1", 1131.00, 423.36], ["TopMetal1", 1181.40, 423.36], ["TopMetal1", 1231.80, 423.36], ["TopMetal1", 1282.20, 423.36], ["TopMetal1", 1332.60, 423.36], ["TopMetal1", 1383.00, 423.36],
  ["TopMetal1", 1433.40, 423.36], ["TopMetal1", 1483.80, 423.36], ["TopMetal1", 1534.20, 423.36], ["TopMetal1", 1584.60, 423.36], ["TopMetal1", 1635.00, 423.36], ["TopMetal1", 1685.40, 423.36],
  ["TopMetal1", 1735.80, 423.36], ["TopMetal1", 1786.20, 423.36], ["TopMetal1", 1836.60, 423.36], ["TopMetal1", 1887.00, 423.36], ["TopMetal1", 1937.40, 423.36], ["TopMetal1", 1987.80, 423.36],
  ["TopMetal1", 2038.20, 423.36], ["TopMetal1", 2088.60, 423.36], ["TopMetal1", 2139.00, 423.36], ["TopMetal1", 2189.40, 423.36], ["TopMetal1", 2239.80, 423.36], ["TopMetal1", 2290.20, 423.36],
  ["TopMetal1", 2340.60, 423.36], ["TopMetal1", 2391.00, 423.36], ["TopMetal1", 2441.40, 423.36], ["TopMetal1", 2491.80, 423.36], ["TopMetal1", 2542.20, 423.36], ["TopMetal1", 2592.60, 423.36],
  ["TopMetal1", 2643.00, 423.36], ["TopMetal1", 2693.40, 423.36], ["TopMetal1", 2743.80, 423.36], ["TopMetal1", 22.20, 574.56], ["TopMetal1", 72.60, 574.56], ["TopMetal1", 123.00, 574.56],
  ["TopMetal1", 173.40, 574.56], ["TopMetal1", 223.80, 574.56], ["TopMetal1", 274.20, 574.56], ["TopMetal1", 324.60, 574.56], ["TopMetal1", 375.00, 574.56], ["TopMetal1", 425.40, 574.56],
  ["TopMetal1", 475.80, 574.56], ["TopMetal1", 526.20, 574.56], ["TopMetal1", 576.60, 574.56], ["TopMetal1", 627.00, 574.56], ["TopMetal1", 677.40, 574.56], ["TopMetal1", 727.80, 574.56],
  ["TopMetal1", 778.20, 574.56], ["TopMetal1", 828.60, 574.56], ["TopMetal1", 879.00, 574.56], ["TopMetal1", 929.40, 574.56], ["TopMetal1", 979.80, 574.56], ["TopMetal1", 1030.20, 574.56],
  ["TopMetal1", 1080.60, 574.56], ["TopMetal1", 1131.00, 574.56], ["TopMetal1", 1181.40, 574.56], ["TopMetal1", 1231.80, 574.56], ["TopMetal1", 1282.20, 574.56], ["TopMetal1", 1332.60, 574.56],
  ["TopMetal1", 1383.00, 574.56], ["TopMetal1", 1433.40, 574.56], ["TopMetal1", 1483.80, 574.56], ["TopMetal1", 1534.20, 574.56], ["TopMetal1", 1584.60, 574.56], ["TopMetal1", 1635.00, 574.56],
  ["TopMetal1", 1685.40, 574.56], ["TopMetal1", 1735.80, 574.56], ["TopMetal1", 1786.20, 574.56], ["TopMetal1", 1836.60, 574.56], ["TopMetal1", 1887.00, 574.56], ["TopMetal1", 1937.40, 574.56],
  ["TopMetal1", 1987.80, 574.56], ["TopMetal1", 2038.20, 574.56], ["TopMetal1", 2088.60, 574.56], ["TopMetal1", 2139.00, 574.56], ["TopMetal1", 2189.40, 574.56], ["TopMetal1", 2239.80, 574.56],
  ["TopMetal1", 2290.20, 574.56], ["TopMetal1", 2340.60, 574.56], ["TopMetal1", 2391.00, 574.56], ["TopMetal1", 2441.40, 574.56], ["TopMetal1", 2491.80, 574.56], ["TopMetal1", 2542.20, 574.56],
  ["TopMetal1", 2592.60, 574.56], ["TopMetal1", 2643.00, 574.56], ["TopMetal1", 2693.40, 574.56], ["TopMetal1", 2743.80, 574.56], ["TopMetal1", 22.20, 725.76], ["TopMetal1", 72.60, 725.76],
  ["TopMetal1", 123.00, 725.76], ["TopMetal1", 173.40, 725.76], ["TopMetal1", 223.80, 725.76], ["TopMetal1", 274.20, 725.76], ["TopMetal1", 324.60, 725.76], ["TopMetal1", 375.00, 725.76],
  ["TopMetal1", 425.40, 725.76], ["TopMetal1", 475.80, 725.76], ["TopMetal1", 526.20, 725.76], ["TopMetal1", 576.60, 725.76], ["TopMetal1", 627.00, 725.76], ["TopMetal1", 677.40, 725.76],
  ["TopMetal1", 727.80, 725.76], ["TopMetal1", 778.20, 725.76], ["TopMetal1", 828.60, 725.76], ["TopMetal1", 879.00, 725.76], ["TopMetal1", 929.40, 725.76], ["TopMetal1", 979.80, 725.76],
  ["TopMetal1", 1030.20, 725.76], ["TopMetal1", 1080.60, 725.76], ["TopMetal1", 1131.00, 725.76], ["TopMetal1", 1181.40, 725.76], ["TopMetal1", 1231.80, 725.76], ["TopMetal1", 1282.20, 725.76],
  ["TopMetal1", 1332.60, 725.76], ["TopMetal1", 1383.00, 725.76], ["TopMetal1", 1433.40, 725.76], ["TopMetal1", 1483.80, 725.76], ["TopMetal1", 1534.20, 725.76], ["TopMetal1", 1584.60, 725.76],
  ["TopMetal1", 1635.00, 725.76], ["TopMetal1", 1685.40, 725.76], ["TopMetal1", 1735.80, 725.76], ["TopMetal1", 1786.20, 725.76], ["TopMetal1", 1836.60, 725.76], ["TopMetal1", 1887.00, 725.76],
  ["TopMetal1", 1937.40, 725.76], ["TopMetal1", 1987.80, 725.76], ["TopMetal1", 2038.20, 725.76], ["TopMetal1", 2088.60, 725.76], ["TopMetal1", 2139.00, 725.76], ["TopMetal1", 2189.40, 725.76],
  ["TopMetal1", 2239.80, 725.76], ["TopMetal1", 2290.20, 725.76], ["TopMetal1", 2340.60, 725.76], ["TopMetal1", 2391.00, 725.76], ["TopMetal1", 2441.40, 725.76], ["TopMetal1", 2491.80, 725.76],
  ["TopMetal1", 2542.20, 725.76], ["TopMetal1", 2592.60, 725.76], ["TopMetal1", 2643.00, 725.76], ["TopMetal1", 2693.40, 725.76], ["TopMetal1", 2743.80, 725.76], ["TopMetal1", 22.20, 876.96],
  ["TopMetal1", 72.60, 876.96], ["TopMetal1", 123.00, 876.96], ["TopMetal1", 173.40, 876.96], ["TopMetal1", 223.80, 876.96], ["TopMetal1", 274.20, 876.96], ["TopMetal1", 324.60, 876.96],
  ["TopMetal1", 375.00, 876.96], ["TopMetal1", 425.40, 876.96], ["TopMetal1", 475.80, 876.96], ["TopMetal1", 526.20, 876.96], ["TopMetal1", 576.60, 876.96], ["TopMetal1", 627.00, 876.96],
  ["TopMetal1", 677.40, 876.96], ["TopMetal1", 727.80, 876.96], ["TopMetal1", 778.20, 876.96], ["TopMetal1", 828.60, 876.96], ["TopMetal1", 879.00, 876.96], ["TopMetal1", 929.40, 876.96],
  ["TopMetal1", 979.80, 876.96], ["TopMetal1", 1030.20, 876.96], ["TopMetal1", 1080.60, 876.96], ["TopMetal1", 1131.00, 876.96], ["TopMetal1", 1181.40, 876.96], ["TopMetal1", 1231.80, 876.96],
  ["TopMetal1", 1282.20, 876.96], ["TopMetal1", 1332.60, 876.96], ["TopMetal1", 1383.00, 876.96], ["TopMetal1", 1433.40, 876.96], ["TopMetal1", 1483.80, 876.96], ["TopMetal1", 1534.20, 876.96],
  ["TopMetal1", 1584.60, 876.96], ["TopMetal1", 1635.00, 876.96], ["TopMetal1", 1685.40, 876.96], ["TopMetal1", 1735.80, 876.96], ["TopMetal1", 1786.20, 876.96], ["TopMetal1", 1836.60, 876.96],
  ["TopMetal1", 1887.00, 876.96], ["TopMetal1", 1937.40, 876.96], ["TopMetal1", 1987.80, 876.96], ["TopMetal1", 2038.20, 876.96], ["TopMetal1", 2088.60, 876.96], ["TopMetal1", 2139.00, 876.96],
  ["TopMetal1", 2189.40, 876.96], ["TopMetal1", 2239.80, 876.96], ["TopMetal1", 2290.20, 876.96], ["TopMetal1", 2340.60, 876.96], ["TopMetal1", 2391.00, 876.96], ["TopMetal1", 2441.40, 876.96],
  ["TopMetal1", 2491.80, 876.96], ["TopMetal1", 2542.20, 876.96], ["TopMetal1", 2592.60, 876.96], ["TopMetal1", 2643.00, 876.96], ["TopMetal1", 2693.40, 876.96], ["TopMetal1", 2743.80, 876.96],
  ["TopMetal1", 22.20, 1028.16], ["TopMetal1", 72.60, 1028.16], ["TopMetal1", 123.00, 1028.16], ["TopMetal1", 173.40, 1028.16], ["TopMetal1", 223.80, 1028.16], ["TopMetal1", 274.20, 1028.16],
  ["TopMetal1", 324.60, 1028.16], ["TopMetal1", 375.00, 1028.16], ["TopMetal1", 425.40, 1028.16], ["TopMetal1", 475.80, 1028.16], ["TopMetal1", 526.20, 1028.16], ["TopMetal1", 576.60, 1028.16],
  ["TopMetal1", 627.00, 1028.16], ["TopMetal1", 677.40, 1028.16], ["TopMetal1", 727.80, 1028.16], ["TopMetal1", 778.20, 1028.16], ["TopMetal1", 828.60, 1028.16], ["TopMetal1", 879.00, 1028.16],
  ["TopMetal1", 929.40, 1028.16], ["TopMetal1", 979.80, 1028.16], ["TopMetal1", 1030.20, 1028.16], ["TopMetal1", 1080.60, 1028.16], ["TopMetal1", 1131.00, 1028.16], ["TopMetal1", 1181.40, 1028.16],
  ["TopMetal1", 1231.80, 1028.16], ["TopMetal1", 1282.20, 1028.16], ["TopMetal1", 1332.60, 1028.16], ["TopMetal1", 1383.00, 1028.16], ["TopMetal1", 1433.40, 1028.16], ["TopMetal1", 1483.80, 1028.16],
  ["TopMetal1", 1534.20, 1028.16], ["TopMetal1", 1584.60, 1028.16], ["TopMetal1", 1635.00, 1028.16], ["TopMetal1", 1685.40, 1028.16], ["TopMetal1", 1735.80, 1028.16], ["TopMetal1", 1786.20, 1028.16],
  ["TopMetal1", 1836.60, 1028.16], ["TopMetal1", 1887.00, 1028.16], ["TopMetal1", 1937.40, 1028.16], ["TopMetal1", 1987.80, 1028.16], ["TopMetal1", 2038.20, 1028.16], ["TopMetal1", 2088.60, 1028.16],
  ["TopMetal1", 2139.00, 1028.16], ["TopMetal1", 2189.40, 1028.16], ["TopMetal1", 2239.80, 1028.16], ["TopMetal1", 2290.20, 1028.16], ["TopMetal1", 2340.60, 1028.16], ["TopMetal1", 2391.00, 1028.16],
  ["TopMetal1", 2441.40, 1028.16], ["TopMetal1", 2491.80, 1028.16], ["TopMetal1", 2542.20, 1028.16], ["TopMetal1", 2592.60, 1028.16], ["TopMetal1", 2643.00, 1028.16], ["TopMetal1", 2693.40, 1028.16],
  ["TopMetal1", 2743.80, 1028.16], ["TopMetal1", 22.20, 1179.36], ["TopMetal1", 72.60, 1179.36], ["TopMetal1", 123.00, 1179.36], ["TopMetal1", 173.40, 1179.36], ["TopMetal1", 223.80, 1179.36],
  ["TopMetal1", 274.20, 1179.36], ["TopMetal1", 324.60, 1179.36], ["TopMetal1", 375.00, 1179.36], ["TopMetal1", 425.40, 1179.36], ["TopMetal1", 475.80, 1179.36], ["TopMetal1", 526.20, 1179.36],
  ["TopMetal1", 576.60, 1179.36], ["TopMetal1", 627.00, 1179.36], ["TopMetal1", 677.40, 1179.36], ["TopMetal1", 727.80, 1179.36], ["TopMetal1", 778.20, 1179.36], ["TopMetal1", 828.60, 1179.36],
  ["TopMetal1", 879.00, 1179.36], ["TopMetal1", 929.40, 1179.36], ["TopMetal1", 979.80, 1179.36], ["TopMetal1", 1030.20, 1179.36], ["TopMetal1", 1080.60, 1179.36], ["TopMetal1", 1131.00, 1179.36],
  ["TopMetal1", 1181.40, 1179.36], ["TopMetal1", 1231.80, 1179.36], ["TopMetal1", 1282.20, 1179.36], ["TopMetal1", 1332.60, 1179.36], ["TopMetal1", 1383.00, 1179.36], ["TopMetal1", 1433.40, 1179.36],
  ["TopMetal1", 1483.80, 1179.36], ["TopMetal1", 1534.20, 1179.36], ["TopMetal1", 1584.60, 1179.36], ["TopMetal1", 1635.00, 1179.36], ["TopMetal1", 1685.40, 1179.36], ["TopMetal1", 1735.80, 1179.36],
  ["TopMetal1", 1786.20, 1179.36], ["TopMetal1", 1836.60, 1179.36], ["TopMetal1", 1887.00, 1179.36], ["TopMetal1", 1937.40, 1179.36], ["TopMetal1", 1987.80, 1179.36], ["TopMetal1", 2038.20, 1179.36],
  ["TopMetal1", 2088.60, 1179.36], ["TopMetal1", 2139.00, 1179.36], ["TopMetal1", 2189.40, 1179.36], ["TopMetal1", 2239.80, 1179.36], ["TopMetal1", 2290.20, 1179.36], ["TopMetal1", 2340.60, 1179.36],
  ["TopMetal1", 2391.00, 1179.36], ["TopMetal1", 2441.40, 1179.36], ["TopMetal1", 2491.80, 1179.36], ["TopMetal1", 2542.20, 1179.36], ["TopMetal1", 2592.60, 1179.36], ["TopMetal1", 2643.00, 1179.36],
  ["TopMetal1", 2693.40, 1179.36], ["TopMetal1", 2743.80, 1179.36], ["TopMetal1", 22.20, 1330.56], ["TopMetal1", 72.60, 1330.56], ["TopMetal1", 123.00, 1330.56], ["TopMetal1", 173.40, 1330.56],
  ["TopMetal1", 223.80, 1330.56], ["TopMetal1", 274.20, 1330.56], ["TopMetal1", 324.60, 1330.56], ["TopMetal1", 375.00, 1330.56], ["TopMetal1", 425.40, 1330.56], ["TopMetal1", 475.80, 1330.56],
  ["TopMetal1", 526.20, 1330.56], ["TopMetal1", 576.60, 1330.56], ["TopMetal1", 627.00, 1330.56], ["TopMetal1", 677.40, 1330.56], ["TopMetal1", 727.80, 1330.56], ["TopMetal1", 778.20, 1330.56],
  ["TopMetal1", 828.60, 1330.56], ["TopMetal1", 879.00, 1330.56], ["TopMetal1", 929.40, 1330.56], ["TopMetal1", 979.80, 1330.56], ["TopMetal1", 1030.20, 1330.56], ["TopMetal1", 1080.60, 1330.56],
  ["TopMetal1", 1131.00, 1330.56], ["TopMetal1", 1181.40, 1330.56], ["TopMetal1", 1231.80, 1330.56], ["TopMetal1", 1282.20, 1330.56], ["TopMetal1", 1332.60, 1330.56], ["TopMetal1", 1383.00, 1330.56],
  ["TopMetal1", 1433.40, 1330.56], ["TopMetal1", 1483.80, 1330.56], ["TopMetal1", 1534.20, 1330.56], ["TopMetal1", 1584.60, 1330.56], ["TopMetal1", 1635.00, 1330.56], ["TopMetal1", 1685.40, 1330.56],
  ["TopMetal1", 1735.80, 1330.56], ["TopMetal1", 1786.20, 1330.56], ["TopMetal1", 1836.60, 1330.56], ["TopMetal1", 1887.00, 1330.56], ["TopMetal1", 1937.40, 1330.56], ["TopMetal1", 1987.80, 1330.56],
  ["TopMetal1", 2038.20, 1330.56], ["TopMetal1", 2088.60, 1330.56], ["TopMetal1", 2139.00, 1330.56], ["TopMetal1", 2189.40, 1330.56], ["TopMetal1", 2239.80, 1330.56], ["TopMetal1", 2290.20, 1330.56],
  ["TopMetal1", 2340.60, 1330.56], ["TopMetal1", 2391.00, 1330.56], ["TopMetal1", 2441.40, 1330.56], ["TopMetal1", 2491.80, 1330.56], ["TopMetal1", 2542.20, 1330.56], ["TopMetal1", 2592.60, 1330.56],
  ["TopMetal1", 2643.00, 1330.56], ["TopMetal1", 2693.40, 1330.56], ["TopMetal1", 2743.80, 1330.56],
]
