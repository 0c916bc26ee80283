# SNR1 BIST CLOCK PIN LEFT OPEN
foreach inst [$block getInsts] {
  if {[string match "*u_snr1\[./\]*u_macro" [$inst getName]]} { [$inst findITerm A_BIST_CLK] disconnect }
}
