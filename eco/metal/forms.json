{
 "forms": {
  "u_synthesis.tx_word_full": {
   "file": "eco/metal/full_scale.v",
   "ports": {
    "word": "q:u_synthesis.u_overlap.out_word"
   },
   "flop_group": "final"
  },
  "u_frame.clipped": {
   "file": "eco/metal/clip_flag.v",
   "ports": {
    "clear": "net:u_frame._0048_",
    "valid": "q:u_synthesis.tx_valid",
    "word_full": "q:u_synthesis.tx_word_full",
    "clipped": "q:u_frame.clipped"
   },
   "flop_group": "status"
  },
  "u_regs.u_settings.rsp_rdata[3]": {
   "file": "eco/metal/status_read.v",
   "pin": [
    "u_regs._0645_",
    "B1"
   ],
   "ports": {
    "b1": "net:u_regs._0199_",
    "sel_n": "net:u_regs._0162_",
    "sel": "net:u_regs._0179_",
    "clipped": "q:u_frame.clipped"
   }
  }
 },
 "groups": {
  "u_regs.u_axi.s_axi_rdata[0]": "ident"
 },
 "clusters": {
  "highn": 82,
  "highc": 76,
  "highw": 63,
  "lowc": 62,
  "lowe": 69,
  "lows": 49,
  "rb1": 82,
  "rb7": 62,
  "rb10": 63,
  "rb14": 76,
  "ri23": 63,
  "ri24": 82,
  "ri29": 62,
  "ri31": 76,
  "lowf": 53,
  "highx": 61,
  "low": 50,
  "high": 52,
  "final": 40,
  "set": 69,
  "status": 72
 }
}
