# Sphinx settings for the chebec_cbf documents
project = "chebec_cbf"
master_doc = "index"
exclude_patterns = ["_build"]
