{
  "registers": [
    "u_analysis.coef_write",
    "u_analysis.coef_enable"
  ]
}
