# Release 2.1's final layout (route-15), hashed by scripts/layout_hash with dates left out
cf8ab76bf64aa1257cd599d3bff1f7481e8fa197f616f97b898b571f704fdffd  build/faujasite/final/faujasite.def
d5bc15b4493d62d2d3b1dd33be78a68627212289de281862934ce7b3ee8d4831  build/faujasite/final/faujasite.gds
