// Build configuration of chebec_cbf

// Lane count, the size parameter (2 to 5)
`define CBF_LANES 2
