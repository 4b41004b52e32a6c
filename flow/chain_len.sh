# Default chain length
# Source this file to set PC_CHAIN_LEN when the caller has not. The Makefile,
# synthesis and the models read the default from the line below.
PC_CHAIN_LEN=${PC_CHAIN_LEN:-8}
export PC_CHAIN_LEN
