  task automatic test_catch_up();
    fail("test catch_up is not written");
  endtask

  task automatic test_one_issue();
    fail("test one_issue is not written");
  endtask

  task automatic test_lookup_count();
    fail("test lookup_count is not written");
  endtask

