# Bad copies of the reset check for the long-reach derivative

# The bad copies name the files of 1.0, which the derivative's copy holds
# under its modules' names, so its checks take copies of them with the
# suffix added to each file name
A512_RESET_X_PATCHES = $(A512_CHECKS)/reset_x_patches
.PHONY: a512-reset-x-patches
a512-checks-layout: a512-reset-x-patches
a512-reset-x-patches:
	@mkdir -p $(A512_RESET_X_PATCHES)
	@for patch in tests/cases/checks/reset_x/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab]/rtl/[A-Za-z0-9_]+)\.sv#\1 \2_a512.sv#' $$patch > $(A512_RESET_X_PATCHES)/$$(basename $$patch); \
	  echo "a512-reset-x-patches: $$(basename $$patch) patches $$(sed -n 's#^+++ b/##p' $(A512_RESET_X_PATCHES)/$$(basename $$patch))"; \
	done
