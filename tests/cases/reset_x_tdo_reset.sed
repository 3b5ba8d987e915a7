# TAP without the reset of tdo
# Delete the assignment that clears tdo while trst_n is low, so that tdo
# keeps its start value until the first falling edge of tck.
/if (!trst_n) begin/{
n
/^ *tdo <= 1'b0;$/d
}
