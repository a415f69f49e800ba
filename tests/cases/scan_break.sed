# ============================================================================
# scan_break.sed -- one SPI flip-flop taken off its scan chain
# ============================================================================

# The scan flush must fail on chain 7 and on no other: write_data[17] shifts
# in from the MOSI pad instead of from the flip-flop ahead of it
/\\u_spi\.write_data\[17\]\$_DFFE/,/;/ s/\.SCD([^)]*)/.SCD(spi_mosi_in)/
