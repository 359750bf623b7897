{
 "fixed": {
  "scan_mode": 0,
  "scan_en": 0,
  "u_core_reset.stage2": 1,
  "u_register_reset.stage2": 1,
  "u_regs.floor_hit": 0
 },
 "signals": {
  "status_load": {
   "function": [
    "and",
    [
     "leaf",
     "!u_regs.status_request"
    ],
    [
     "leaf",
     "!u_regs.u_status_acknowledge_sync.stage2"
    ]
   ],
   "cone": [
    [
     "u_regs.status_bus_rows_done[3]",
     "D"
    ],
    [
     "u_regs.status_bus_order_error",
     "D"
    ]
   ],
   "depth": 4
  },
  "status_take": {
   "function": [
    "and",
    [
     "leaf",
     "u_regs.u_status_request_sync.stage2"
    ],
    [
     "leaf",
     "!u_regs.status_acknowledge"
    ]
   ],
   "cone": [
    [
     "u_regs.copy_order_error",
     "D"
    ],
    [
     "u_regs.copy_rows_done[3]",
     "D"
    ]
   ],
   "depth": 4
  },
  "read_access": {
   "function": [
    "and",
    [
     "leaf",
     "reg_req"
    ],
    [
     "leaf",
     "!u_regs.request_blocked"
    ],
    [
     "leaf",
     "!reg_write"
    ]
   ],
   "cone": [
    [
     "u_regs.reg_rdata[0]",
     "D"
    ],
    [
     "u_regs.reg_rdata[1]",
     "D"
    ],
    [
     "u_regs.reg_rdata[2]",
     "D"
    ],
    [
     "u_regs.reg_rdata[3]",
     "D"
    ],
    [
     "u_regs.reg_rdata[4]",
     "D"
    ],
    [
     "u_regs.reg_rdata[5]",
     "D"
    ],
    [
     "u_regs.reg_rdata[6]",
     "D"
    ],
    [
     "u_regs.reg_rdata[7]",
     "D"
    ],
    [
     "u_regs.reg_rdata[8]",
     "D"
    ],
    [
     "u_regs.reg_rdata[9]",
     "D"
    ],
    [
     "u_regs.reg_rdata[10]",
     "D"
    ],
    [
     "u_regs.reg_rdata[11]",
     "D"
    ]
   ],
   "depth": 8
  },
  "word_status": {
   "function": [
    "equal",
    [
     "reg_addr[2]",
     "reg_addr[3]",
     "reg_addr[4]",
     "reg_addr[5]",
     "reg_addr[6]",
     "reg_addr[7]"
    ],
    4
   ],
   "cone": [
    [
     "u_regs.reg_rdata[0]",
     "D"
    ],
    [
     "u_regs.reg_rdata[1]",
     "D"
    ],
    [
     "u_regs.reg_rdata[2]",
     "D"
    ],
    [
     "u_regs.reg_rdata[3]",
     "D"
    ],
    [
     "u_regs.reg_rdata[4]",
     "D"
    ],
    [
     "u_regs.reg_rdata[5]",
     "D"
    ],
    [
     "u_regs.reg_rdata[6]",
     "D"
    ],
    [
     "u_regs.reg_rdata[7]",
     "D"
    ],
    [
     "u_regs.reg_rdata[8]",
     "D"
    ],
    [
     "u_regs.reg_rdata[9]",
     "D"
    ],
    [
     "u_regs.reg_rdata[10]",
     "D"
    ],
    [
     "u_regs.reg_rdata[11]",
     "D"
    ]
   ],
   "depth": 8
  },
  "id_read": {
   "function": [
    "and",
    [
     "leaf",
     "reg_req"
    ],
    [
     "leaf",
     "!u_regs.request_blocked"
    ],
    [
     "leaf",
     "!reg_write"
    ],
    [
     "equal",
     [
      "reg_addr[2]",
      "reg_addr[3]",
      "reg_addr[4]",
      "reg_addr[5]",
      "reg_addr[6]",
      "reg_addr[7]"
     ],
     0
    ]
   ],
   "cone": [
    [
     "u_regs.reg_rdata[0]",
     "D"
    ],
    [
     "u_regs.reg_rdata[1]",
     "D"
    ],
    [
     "u_regs.reg_rdata[2]",
     "D"
    ],
    [
     "u_regs.reg_rdata[3]",
     "D"
    ],
    [
     "u_regs.reg_rdata[4]",
     "D"
    ],
    [
     "u_regs.reg_rdata[5]",
     "D"
    ],
    [
     "u_regs.reg_rdata[6]",
     "D"
    ],
    [
     "u_regs.reg_rdata[7]",
     "D"
    ],
    [
     "u_regs.reg_rdata[8]",
     "D"
    ],
    [
     "u_regs.reg_rdata[9]",
     "D"
    ],
    [
     "u_regs.reg_rdata[10]",
     "D"
    ],
    [
     "u_regs.reg_rdata[11]",
     "D"
    ]
   ],
   "depth": 8
  },
  "out_load": {
   "function": [
    "and",
    [
     "or",
     [
      "leaf",
      "!u_select.out_held"
     ],
     [
      "leaf",
      "out_ready"
     ]
    ],
    [
     "or",
     [
      "leaf",
      "u_select.fifo_count[0]"
     ],
     [
      "leaf",
      "u_select.fifo_count[1]"
     ],
     [
      "leaf",
      "u_select.fifo_count[2]"
     ],
     [
      "leaf",
      "u_select.fifo_count[3]"
     ],
     [
      "leaf",
      "u_select.divide_step[3]"
     ]
    ]
   ],
   "cone": [
    [
     "u_select.out_data[3]",
     "D"
    ],
    [
     "u_select.out_data[12]",
     "D"
    ],
    [
     "u_select.out_last",
     "D"
    ]
   ],
   "depth": 5
  },
  "word_below": {
   "function": [
    "reference_pin",
    "u_regs.floor_hit",
    "D"
   ],
   "care": [
    "and",
    [
     "or",
     [
      "leaf",
      "!u_select.out_held"
     ],
     [
      "leaf",
      "out_ready"
     ]
    ],
    [
     "or",
     [
      "leaf",
      "u_select.fifo_count[0]"
     ],
     [
      "leaf",
      "u_select.fifo_count[1]"
     ],
     [
      "leaf",
      "u_select.fifo_count[2]"
     ],
     [
      "leaf",
      "u_select.fifo_count[3]"
     ],
     [
      "leaf",
      "u_select.divide_step[3]"
     ]
    ]
   ],
   "cone": [
    [
     "u_select.out_data[3]",
     "D"
    ],
    [
     "u_select.out_data[12]",
     "D"
    ],
    [
     "u_select.out_data[0]",
     "D"
    ]
   ],
   "depth": 7
  }
 }
}
