# STAMPS
# $(call update_stamp,LABEL) ends a stamp recipe: its input is the new
# content of the stamp $@, which is replaced only when that content differs,
# so that make sees a new date on it exactly then. The steps of make signoff
# are makes of their own that may weigh the same stamp at once, so each
# writes a temporary file of its own. With a shared one, two of them mixed
# their settings, the hash changed, and the finished lane and cancellation
# were built again under the running steps.
update_stamp = { new=$$(mktemp $@.new.XXXXXX); cat > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(1): inputs changed"; fi; }
