# One ECO check log whose setup figure is not a number
s/^flow: check func SS setup 24\.8 ps/flow: check func SS setup nan ps/
