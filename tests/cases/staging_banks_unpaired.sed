# Floorplan check case: staging banks 1 and 4 trade places, so that a channel holds two banks of one half
/^ *- u_staging\.g_bank\\\[[14]\\\]\.u_ram\.u_macro / {
  s/g_bank\\\[1\\\]/g_bank\\[SWAP\\]/
  s/g_bank\\\[4\\\]/g_bank\\[1\\]/
  s/g_bank\\\[SWAP\\\]/g_bank\\[4\\]/
}
