{
  "title": "IDCODE version 3: capture bit 28 set under IDCODE",
  "base": "release 1.3 final netlist",
  "reason": "Bit 29 of the data register already captures 1 under IDCODE through nand2(a22oi, eco_net_198), where eco_net_198 is low in Capture-DR under IDCODE. Bit 28 captures through inv(a22oi), so giving it the same nand2 form adds the IDCODE term and keeps the read-back and shift terms of its a22oi.",
  "gates": [
    {
      "name": "capture_28",
      "type": "sg13g2_nand2_1",
      "inputs": {
        "A": "eco_net_227",
        "B": "eco_net_198"
      },
      "output": {
        "pin": "Y",
        "net": "metal_capture_28"
      }
    }
  ],
  "moves": [
    {
      "instance": "u_core.u_tap.dr_shift_q[28]$_DFF_PN0_",
      "pin": "D",
      "from": "eco_net_228",
      "to": "metal_capture_28"
    }
  ],
  "expect": [
    {
      "instance": "eco_cell_148",
      "master": "sg13g2_a22oi_1",
      "pins": {
        "Y": "eco_net_227"
      }
    },
    {
      "instance": "eco_cell_149",
      "master": "sg13g2_inv_1",
      "pins": {
        "A": "eco_net_227",
        "Y": "eco_net_228"
      }
    },
    {
      "instance": "eco_cell_119",
      "master": "sg13g2_nand2_1",
      "pins": {
        "Y": "eco_net_198"
      }
    },
    {
      "instance": "eco_cell_151",
      "master": "sg13g2_nand2_1",
      "pins": {
        "A": "eco_net_229",
        "B": "eco_net_198",
        "Y": "eco_net_230"
      }
    },
    {
      "instance": "u_core.u_tap.dr_shift_q[29]$_DFF_PN0_",
      "master": "sg13g2_dfrbpq_1",
      "pins": {
        "D": "eco_net_230"
      }
    }
  ]
}
