  task automatic test_fab_reset_queue();
    fail("test fab_reset_queue is not written");
  endtask

  task automatic test_region_change();
    fail("test region_change is not written");
  endtask

