#include "dome/incremental.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <iomanip>
#include <sstream>
#include <tuple>

#include "dome/error.h"
#include "dome/solution.h"

namespace dome {

namespace {

std::string fixed(double value, int digits) {
    std::ostringstream out;
    out << std::fixed << std::setprecision(digits) << value;
    return out.str();
}

bool sameTable(const Table& a, const Table& b) {
    return a.slews == b.slews && a.loads == b.loads && a.values == b.values;
}

// A sink record or insertion table that differs from the base problem's
std::string sinkChange(const Engine& base, const Engine& engine, int sink) {
    const Problem& problem = engine.problem;
    const Sink& now = problem.sinks[sink];
    const Sink* old = base.problem.sink(now.name);
    if (!old) return "new sink";
    auto box = [](const Rect& r) {
        return std::make_tuple(nanometres(r.x0), nanometres(r.y0), nanometres(r.x1), nanometres(r.y1));
    };
    std::vector<std::string> changes;
    if (old->master != now.master || old->masterPin != now.masterPin || old->orientation != now.orientation ||
        old->layer != now.layer || box(old->box) != box(now.box))
        changes.push_back("sink record");
    int index = static_cast<int>(old - base.problem.sinks.data());
    bool tables = false;
    for (size_t k = 0; k < problem.corners.size(); ++k) {
        const Insertion& a = base.models.insertion[k][index];
        const Insertion& b = engine.models.insertion[k][sink];
        tables = tables || !sameTable(a.rise, b.rise) || !sameTable(a.fall, b.fall) ||
                 std::fabs(base.models.sinkCap[k][index] - engine.models.sinkCap[k][sink]) > 1e-9;
    }
    if (tables) changes.push_back("insertion tables");
    if (changes.empty()) return "";
    return "changed: " + changes.front() + (changes.size() > 1 ? " and " + changes.back() : "");
}

// Loads at and below tree node `at`
std::vector<int> loadsBelow(const Tree& tree, int at) {
    std::vector<int> loads, stack = {at};
    while (!stack.empty()) {
        int i = stack.back();
        stack.pop_back();
        const TreeNode& n = tree.nodes[i];
        if (n.sink >= 0 || n.mux >= 0) loads.push_back(i);
        for (int child : n.children) stack.push_back(child);
    }
    return loads;
}

std::string loadName(const Problem& problem, const TreeNode& n) {
    return n.sink >= 0 ? problem.sinks[n.sink].name : problem.muxes[n.mux].instance + "/" + n.pin;
}

// Graph nodes of the new problem by layer and position
using Place = std::tuple<std::string, long, long>;

Place placeOf(const Graph& graph, int node) {
    const Node& n = graph.nodes[node];
    return {graph.tracks[n.track].layer, nanometres(n.x), nanometres(n.y)};
}

// One base tree laid on the new graph
struct Laid {
    int baseTree = -1;
    int net = -1;  // in the new problem
    bool whole = false;
    std::vector<char> released;     // per base tree node
    std::vector<char> skipped;      // plain nodes that the new graph lacks, left out
    std::vector<char> relaid;       // released nodes laid again as the base had them
    std::vector<int> mapped;        // graph node in the new problem
    std::vector<std::string> cause;
    std::vector<std::vector<int>> path;  // new graph nodes from the laid parent down, per base node
    Tree tree;
    std::vector<int> index;  // base tree node -> new tree node
};

}  // namespace

std::vector<ReleaseRecord> readReleased(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw InputError("cannot open released records " + path);
    std::vector<ReleaseRecord> records;
    std::string text;
    int line = 0;
    while (std::getline(input, text)) {
        ++line;
        std::istringstream stream(text);
        ReleaseRecord record;
        record.where = path + ":" + std::to_string(line);
        if (!(stream >> record.kind)) continue;
        std::getline(stream >> record.name >> std::ws, record.cause);
        while (!record.cause.empty() && std::isspace(static_cast<unsigned char>(record.cause.back()))) record.cause.pop_back();
        if ((record.kind != "sink" && record.kind != "net" && record.kind != "cell") || record.name.empty() ||
            record.cause.empty())
            throw InputError(record.where + ": expected 'sink|net|cell NAME CAUSE', not '" + text + "'");
        records.push_back(record);
    }
    return records;
}

WrittenSolution parseSolution(const std::string& text, const std::string& where) {
    WrittenSolution solution;
    std::istringstream input(text);
    std::string line;
    while (std::getline(input, line)) {
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream stream(line);
        std::vector<std::string> fields;
        std::string token;
        while (stream >> token) fields.push_back(token);
        if (fields.empty()) continue;
        const std::string& kind = fields[0];
        if (kind == "round" && fields.size() == 2) {
            solution.round = static_cast<int>(parseNumber(fields[1], where));
        } else if (kind == "rule" && fields.size() == 5) {
            solution.rule = fields[1] + " " + fields[2] + " " + fields[3] + " " + fields[4];
        } else if (kind == "base") {
            solution.incremental = true;
        } else if (kind == "cell" && fields.size() == 6) {
            WrittenCell cell;
            cell.master = fields[2];
            cell.x = parseNumber(fields[3], where);
            cell.y = parseNumber(fields[4], where);
            cell.orientation = fields[5];
            solution.cells[fields[1]] = cell;
        } else if (kind == "net" && fields.size() == 3) {
            solution.nets[fields[1]].driver = fields[2];
        } else if (kind == "load" && fields.size() == 3) {
            solution.nets[fields[1]].loads.insert(fields[2]);
        } else if (kind == "wire" && fields.size() == 7) {
            WrittenNet& net = solution.nets[fields[1]];
            net.wires.push_back(fields[2] + " " + fields[3] + " " + fields[4] + " " + fields[5] + " " + fields[6]);
            net.length += std::fabs(parseNumber(fields[5], where) - parseNumber(fields[3], where)) +
                          std::fabs(parseNumber(fields[6], where) - parseNumber(fields[4], where));
        } else if (kind == "via" && fields.size() == 5) {
            solution.nets[fields[1]].vias.insert(fields[2] + " " + fields[3] + " " + fields[4]);
        }
    }
    return solution;
}

Transfer transferTrunk(const Engine& base, const Trunk& baseTrunk, const std::map<std::pair<int, int>, MergeRecord>& seen,
                       Engine& engine, Builder& builder, Trunk& trunk, const std::vector<ReleaseRecord>& records,
                       Branch::Lead lead, std::ostream& log) {
    const Problem& problem = engine.problem;
    const Problem& baseProblem = base.problem;
    const Graph& baseGraph = base.graph;
    Graph& graph = engine.graph;
    Transfer result;
    if (problem.corners != baseProblem.corners)
        throw InputError(problem.path + ": its corners differ from those of the base problem " + baseProblem.path);
    Naming names = nameTrunk(baseProblem, baseTrunk);

    // Sinks whose record or insertion changed
    for (size_t s = 0; s < problem.sinks.size(); ++s) {
        std::string cause = sinkChange(base, engine, static_cast<int>(s));
        if (!cause.empty()) result.releasedSinks[problem.sinks[s].name] = cause;
    }
    for (auto& sink : baseProblem.sinks)
        if (!problem.sink(sink.name)) result.releasedSinks[sink.name] = "not in the problem";

    // Released records: the base tree node whose branch each one releases
    std::map<std::pair<int, int>, std::string> seeds;  // (base tree, node), cause
    std::set<std::string> releasedMuxes;
    for (auto& record : records) {
        bool found = false;
        if (record.kind == "sink") {
            found = baseProblem.sink(record.name) != nullptr;
            if (found) result.releasedSinks.emplace(record.name, record.cause);
        }
        for (size_t t = 0; t < baseTrunk.trees.size() && !found; ++t) {
            const Tree& tree = baseTrunk.trees[t];
            for (size_t i = 0; i < tree.nodes.size(); ++i) {
                if (record.kind == "cell" && names.bufferName[t][i] == record.name) {
                    seeds.emplace(std::make_pair(static_cast<int>(t), static_cast<int>(i)), record.kind + " " + record.name + " " + record.cause);
                    found = true;
                }
                bool drives = record.kind == "net" &&
                              (i == 0 ? baseProblem.nets[tree.net].name == record.name : names.outputNet[t][i] == record.name);
                if (drives) {
                    for (int child : tree.nodes[i].children)
                        seeds.emplace(std::make_pair(static_cast<int>(t), child), record.kind + " " + record.name + " " + record.cause);
                    found = true;
                }
            }
        }
        if (record.kind == "cell" && !found && baseProblem.mux(record.name)) {
            releasedMuxes.insert(record.name);
            found = true;
        }
        if (!found)
            throw InputError(record.where + ": the base solution has no " + record.kind + " " + record.name);
    }

    // New graph nodes by place
    std::map<Place, std::vector<int>> byPlace;
    for (size_t n = 0; n < graph.nodes.size(); ++n) byPlace[placeOf(graph, static_cast<int>(n))].push_back(static_cast<int>(n));
    auto mapNode = [&](int node) {
        const Node& a = baseGraph.nodes[node];
        auto found = byPlace.find(placeOf(baseGraph, node));
        if (found == byPlace.end()) return -1;
        for (int candidate : found->second) {
            const Node& b = graph.nodes[candidate];
            if (a.crossing != b.crossing || a.drop != b.drop || (a.pinTerminal >= 0) != (b.pinTerminal >= 0)) continue;
            if ((a.sink >= 0) != (b.sink >= 0)) continue;
            if (a.sink >= 0 && problem.sinks[b.sink].name != baseProblem.sinks[a.sink].name) continue;
            if (b.closed && !a.closed) continue;
            return candidate;
        }
        return -1;
    };
    // Track nodes of the new graph from `from` to `to`, both included, over
    // nothing that another net could not pass; empty where there is none
    auto trackPath = [&](int from, int to, bool via) {
        std::vector<int> path;
        if (via) {
            if (graph.nodes[from].partner == to) path = {from, to};
            return path;
        }
        if (graph.nodes[from].track != graph.nodes[to].track) return path;
        const auto& list = graph.tracks[graph.nodes[from].track].nodes;
        int a = static_cast<int>(std::find(list.begin(), list.end(), from) - list.begin());
        int b = static_cast<int>(std::find(list.begin(), list.end(), to) - list.begin());
        int step = a < b ? 1 : -1;
        for (int i = a; i != b + step; i += step) {
            int n = list[i];
            const Node& node = graph.nodes[n];
            if (i != a && i != b && (node.sink >= 0 || node.pinTerminal >= 0 || node.closed)) return std::vector<int>();
            path.push_back(n);
        }
        return path;
    };
    auto muxIndex = [&](const std::string& instance) {
        const Mux* mux = problem.mux(instance);
        return mux ? static_cast<int>(mux - problem.muxes.data()) : -1;
    };
    auto siteFree = [&](const Placement& placement, const BufferCell& cell) {
        const std::vector<FreeRun>* runs = builder.sites.row(placement.y);
        bool inside = false;
        if (runs)
            for (auto& run : *runs)
                inside = inside || (run.orientation == placement.orientation && run.x0 <= placement.x + 1e-6 &&
                                    placement.x + cell.width <= run.x1 + 1e-6);
        return inside && builder.sites.isFree(placement.x, placement.x + cell.width, placement.y);
    };

    // Every base tree whose net the problem still has
    std::vector<Laid> laid;
    for (size_t t = 0; t < baseTrunk.trees.size(); ++t) {
        const Tree& tree = baseTrunk.trees[t];
        const std::string& netName = baseProblem.nets[tree.net].name;
        Laid item;
        item.baseTree = static_cast<int>(t);
        for (size_t n = 0; n < problem.nets.size(); ++n)
            if (problem.nets[n].name == netName) item.net = static_cast<int>(n);
        const size_t count = tree.nodes.size();
        item.released.assign(count, 0);
        item.skipped.assign(count, 0);
        item.relaid.assign(count, 0);
        item.mapped.assign(count, -1);
        item.cause.assign(count, "");
        item.path.assign(count, {});
        if (item.net < 0) {
            log << "incremental: net " << netName << " is not in the problem, its tree is left out\n";
            for (size_t i = 0; i < count; ++i) {
                item.released[i] = 1;
                item.cause[i] = "net " + netName + " not in the problem";
            }
            item.whole = true;
            laid.push_back(item);
            continue;
        }
        const ClockNet& net = problem.nets[item.net];
        const std::string muxName = tree.sourceMux >= 0 ? baseProblem.muxes[tree.sourceMux].instance : "";

        // Down the tree: a node is released with its parent, by a record, or
        // where the new graph, sites or loads no longer carry it
        std::vector<int> laidParent(count, -1);  // nearest ancestor that is not skipped
        for (bool again = true; again;) {
        again = false;
        std::fill(item.released.begin(), item.released.end(), 0);
        std::fill(item.skipped.begin(), item.skipped.end(), 0);
        std::fill(item.mapped.begin(), item.mapped.end(), -1);
        std::fill(item.cause.begin(), item.cause.end(), "");
        std::fill(item.path.begin(), item.path.end(), std::vector<int>());
        std::fill(laidParent.begin(), laidParent.end(), -1);
        for (size_t i = 0; i < count; ++i) {
            const TreeNode& n = tree.nodes[i];
            auto release = [&](const std::string& cause) {
                item.released[i] = 1;
                item.cause[i] = cause;
            };
            if (i > 0 && item.released[n.parent]) {
                release(item.cause[n.parent]);
                continue;
            }
            auto seed = seeds.find({static_cast<int>(t), static_cast<int>(i)});
            if (seed != seeds.end()) {
                release(seed->second);
                continue;
            }
            if (i == 0 && !muxName.empty() && releasedMuxes.count(muxName)) {
                release("cell " + muxName + " released");
                continue;
            }
            if (n.sink >= 0) {
                const std::string& name = baseProblem.sinks[n.sink].name;
                auto changed = result.releasedSinks.find(name);
                if (changed != result.releasedSinks.end()) {
                    release("sink " + name + " " + changed->second);
                    continue;
                }
                if (std::find(net.loads.begin(), net.loads.end(), name) == net.loads.end()) {
                    release("sink " + name + " not a load of net " + net.name);
                    continue;
                }
            }
            if (n.mux >= 0) {
                const std::string& instance = baseProblem.muxes[n.mux].instance;
                if (releasedMuxes.count(instance) || muxIndex(instance) < 0 ||
                    std::find(net.loads.begin(), net.loads.end(), instance + "/" + n.pin) == net.loads.end()) {
                    release("mux input " + instance + "/" + n.pin + " released");
                    continue;
                }
            }
            int mapped = mapNode(n.node);
            if (i == 0 && mapped < 0) {
                release("driver of net " + net.name + " moved");
                continue;
            }
            bool plain = i > 0 && n.buffer.empty() && n.sink < 0 && n.mux < 0 && n.children.size() == 1 && !n.via &&
                         !tree.nodes[n.children[0]].via;
            if (mapped < 0 && plain) {
                item.skipped[i] = 1;
                laidParent[i] = item.skipped[n.parent] ? laidParent[n.parent] : n.parent;
                continue;
            }
            const std::string& layer = baseGraph.tracks[baseGraph.nodes[n.node].track].layer;
            // The wire above the node belongs to the net of the nearest driver
            // above it, as the base solution names it
            int driver = n.parent;
            while (driver > 0 && tree.nodes[driver].buffer.empty()) driver = tree.nodes[driver].parent;
            const std::string wireNet = driver > 0 ? names.outputNet[t][driver] : net.name;
            if (mapped < 0) {
                release("wire of net " + wireNet + " on " + layer + " leaves the problem's tracks");
                continue;
            }
            item.mapped[i] = mapped;
            if (i > 0) {
                int up = item.skipped[n.parent] ? laidParent[n.parent] : n.parent;
                laidParent[i] = up;
                item.path[i] = trackPath(item.mapped[up], mapped, n.via);
                if (item.path[i].empty()) {
                    // The whole net goes with its branches, which are laid
                    // again from the start
                    const std::string cause = "wire of net " + wireNet + " on " + layer + " crosses a blockage of the problem";
                    for (int child : tree.nodes[driver].children)
                        again = seeds.emplace(std::make_pair(static_cast<int>(t), child), cause).second || again;
                    if (again) break;
                    release(cause);
                    continue;
                }
            }
            if (!n.buffer.empty()) {
                const BufferCell* cell = problem.buffer(n.buffer);
                if (!cell) {
                    release("cell " + names.bufferName[t][i] + ": " + n.buffer + " is not a buffer of the problem");
                    continue;
                }
                if (!siteFree(n.placement, *cell)) {
                    release("cell " + names.bufferName[t][i] + " site not free in the problem");
                    continue;
                }
            }
            if (n.mux >= 0) {
                int mux = muxIndex(baseProblem.muxes[n.mux].instance);
                auto drop = trunk.muxPins.find({mux, n.pin});
                if (drop == trunk.muxPins.end() || drop->second.node != mapped) {
                    release("mux input " + baseProblem.muxes[n.mux].instance + "/" + n.pin + " moved");
                    continue;
                }
            }
        }

        }

        // Up the tree: a node whose loads are all released goes with them
        for (size_t i = count; i-- > 0;) {
            if (item.released[i]) continue;
            const TreeNode& n = tree.nodes[i];
            if (n.sink >= 0 || n.mux >= 0) continue;
            bool any = false;
            for (int load : loadsBelow(tree, static_cast<int>(i))) any = any || !item.released[load];
            // The trunk that lays the base's branches again keeps the driver
            // of a tree whose loads all changed, and lays the tree again
            if (!any && i == 0 && lead == Branch::baseLayout) continue;
            if (!any) {
                item.released[i] = 1;
                item.cause[i] = "serves only released sinks";
            }
        }
        item.whole = item.released[0];
        laid.push_back(item);
    }

    // Causes by base name
    for (auto& item : laid) {
        const Tree& tree = baseTrunk.trees[item.baseTree];
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            if (!item.released[i]) continue;
            if (!tree.nodes[i].buffer.empty()) {
                result.releasedCells[names.bufferName[item.baseTree][i]] = item.cause[i];
                result.releasedNets[names.outputNet[item.baseTree][i]] = item.cause[i];
            }
            if (i == 0) result.releasedNets[baseProblem.nets[tree.net].name] = item.cause[i];
            const TreeNode& n = tree.nodes[i];
            if (n.sink >= 0) result.releasedSinks.emplace(baseProblem.sinks[n.sink].name, item.cause[i]);
        }
    }

    // The kept parts, every tree's nodes held before any branch is built
    for (auto& item : laid) {
        if (item.whole) continue;
        const Tree& tree = baseTrunk.trees[item.baseTree];
        Tree& out = item.tree;
        out.net = item.net;
        out.sourceMux = tree.sourceMux >= 0 ? muxIndex(baseProblem.muxes[tree.sourceMux].instance) : -1;
        if (out.sourceMux >= 0) {
            const PinDrop& drop = trunk.muxPins.at({out.sourceMux, problem.muxes[out.sourceMux].output});
            out.driverPinX = drop.x;
            out.driverPinY = drop.y;
        }
        item.index.assign(tree.nodes.size(), -1);
        TreeNode root;
        root.node = item.mapped[0];
        out.nodes.push_back(root);
        item.index[0] = 0;
        for (size_t i = 1; i < tree.nodes.size(); ++i) {
            if (item.released[i] || item.skipped[i]) continue;
            const TreeNode& n = tree.nodes[i];
            const std::vector<int>& path = item.path[i];
            int up = item.index[tree.nodes[i].parent];
            for (int at = n.parent; up < 0; at = tree.nodes[at].parent) up = item.index[tree.nodes[at].parent];
            for (size_t j = 1; j < path.size(); ++j) {
                TreeNode node;
                if (j + 1 == path.size()) {
                    node = n;
                    node.children.clear();
                    node.sink = n.sink >= 0 ? static_cast<int>(problem.sink(baseProblem.sinks[n.sink].name) - problem.sinks.data()) : -1;
                    if (n.mux >= 0) {
                        node.mux = muxIndex(baseProblem.muxes[n.mux].instance);
                        const PinDrop& drop = trunk.muxPins.at({node.mux, n.pin});
                        node.pinX = drop.x;
                        node.pinY = drop.y;
                    }
                }
                node.node = path[j];
                node.parent = up;
                node.via = graph.nodes[path[j - 1]].partner == path[j];
                node.length = node.via ? 0 : graph.distanceAlong(path[j - 1], path[j]);
                int at = static_cast<int>(out.nodes.size());
                out.nodes[up].children.push_back(at);
                out.nodes.push_back(node);
                up = at;
            }
            item.index[i] = up;
        }
        for (auto& node : out.nodes) {
            if (builder.owner[node.node] >= 0 && builder.owner[node.node] != item.net)
                throw NoSolution("incremental: graph node at " + fixed(graph.nodes[node.node].x, 3) + " " +
                                 fixed(graph.nodes[node.node].y, 3) + " is held by two kept nets");
            builder.owner[node.node] = item.net;
            result.keptNodes.insert({item.net, node.node});
            if (!node.buffer.empty()) builder.sites.occupy(node.placement, problem.buffer(node.buffer)->width);
        }
    }

    // A site that a cell record says is taken stays empty, since the new
    // problem may still list it as free
    for (auto& seed : seeds) {
        if (seed.second.compare(0, 5, "cell ") != 0) continue;
        const TreeNode& n = baseTrunk.trees[seed.first.first].nodes[seed.first.second];
        const BufferCell* cell = problem.buffer(n.buffer);
        if (cell) builder.sites.occupy(n.placement, cell->width);
    }

    // The base's released branches laid again where their track, pins and
    // sites still fit, a cell whose site is gone at the nearest free one
    for (auto& item : laid) {
        if (item.whole || lead != Branch::baseLayout) continue;
        const Tree& tree = baseTrunk.trees[item.baseTree];
        const size_t count = tree.nodes.size();
        const ClockNet& net = problem.nets[item.net];
        std::vector<int> mapped(count, -1);
        std::vector<std::vector<int>> paths(count);
        std::vector<Placement> placements(count);
        std::vector<char> fits(count, 0);
        std::set<int> claimed;

        // No wire of a net that a record or a blockage released
        std::vector<char> obstructed(count, 0);
        for (auto& seed : seeds)
            if (seed.first.first == item.baseTree && seed.second.compare(0, 5, "cell ") != 0)
                obstructed[tree.nodes[seed.first.second].parent] = 1;
        auto wireDriver = [&](int i) {
            int driver = tree.nodes[i].parent;
            while (driver > 0 && tree.nodes[driver].buffer.empty()) driver = tree.nodes[driver].parent;
            return driver;
        };

        for (size_t i = 1; i < count; ++i) {
            const TreeNode& n = tree.nodes[i];
            if (!item.released[i] || n.mux >= 0 || obstructed[wireDriver(static_cast<int>(i))]) continue;
            int from = item.released[n.parent] ? (fits[n.parent] ? mapped[n.parent] : -1)
                                               : (item.index[n.parent] >= 0 ? item.tree.nodes[item.index[n.parent]].node : -1);
            if (from < 0) continue;
            if (n.sink >= 0 && std::find(net.loads.begin(), net.loads.end(), baseProblem.sinks[n.sink].name) == net.loads.end())
                continue;
            int node = mapNode(n.node);
            if (node < 0) continue;
            std::vector<int> path = trackPath(from, node, n.via);
            bool free = !path.empty();
            for (size_t j = 1; j < path.size() && free; ++j) free = builder.owner[path[j]] < 0 && !claimed.count(path[j]);
            if (!free) continue;
            if (!n.buffer.empty()) {
                const BufferCell* cell = problem.buffer(n.buffer);
                if (!cell) continue;
                placements[i] = n.placement;
                bool placed = siteFree(n.placement, *cell);

                // The nearest free site whose pins the drop still reaches
                const Node& at = graph.nodes[node];
                const double reach = graph.tracks[at.track].vertical ? kDropReach : kDropReach - kDropOffset;
                for (double shift = 0; !placed && shift < reach - 0.25; shift += 0.25)
                    for (double side : {-1.0, 1.0})
                        placed = placed || builder.sites.place(problem, n.buffer, at.x + side * shift, at.rowY, reach - shift,
                                                               placements[i]);
                if (!placed) continue;
                builder.sites.occupy(placements[i], cell->width);
            }
            for (size_t j = 1; j < path.size(); ++j) claimed.insert(path[j]);
            mapped[i] = node;
            paths[i] = path;
            fits[i] = 1;
        }

        // Only what still leads to a load
        std::vector<char> keep(count, 0);
        for (size_t i = count; i-- > 1;) {
            const TreeNode& n = tree.nodes[i];
            if (!fits[i]) continue;
            keep[i] = n.sink >= 0;
            for (int child : n.children) keep[i] = keep[i] || keep[child];
            if (!keep[i] && !n.buffer.empty()) builder.sites.release(placements[i]);
        }

        Tree& out = item.tree;
        for (size_t i = 1; i < count; ++i) {
            if (!keep[i]) continue;
            const TreeNode& n = tree.nodes[i];
            int up = item.index[n.parent];
            for (size_t j = 1; j < paths[i].size(); ++j) {
                TreeNode node;
                if (j + 1 == paths[i].size()) {
                    node = n;
                    node.children.clear();
                    node.placement = placements[i];
                    node.sink = n.sink >= 0 ? static_cast<int>(problem.sink(baseProblem.sinks[n.sink].name) - problem.sinks.data()) : -1;
                }
                node.node = paths[i][j];
                node.parent = up;
                node.via = graph.nodes[paths[i][j - 1]].partner == paths[i][j];
                node.length = node.via ? 0 : graph.distanceAlong(paths[i][j - 1], paths[i][j]);
                int at = static_cast<int>(out.nodes.size());
                out.nodes[up].children.push_back(at);
                out.nodes.push_back(node);
                builder.owner[node.node] = item.net;
                result.keptNodes.insert({item.net, node.node});
                up = at;
            }
            item.index[i] = up;
            item.relaid[i] = 1;
        }
    }

    // Trees in build order: whole ones built as in a first round, kept ones
    // with a branch to each branch point
    for (int net : builder.order()) {
        Laid* item = nullptr;
        for (auto& candidate : laid)
            if (candidate.net == net) item = &candidate;
        const std::string& netName = problem.nets[net].name;
        if (!item || item->whole) {
            log << "incremental: net " << netName << " built again whole\n";
            int t = builder.addTree(trunk, net, log);
            result.built.push_back(t);
            result.whole.push_back(true);
            continue;
        }
        trunk.trees.push_back(item->tree);
        int t = static_cast<int>(trunk.trees.size()) - 1;
        result.built.push_back(t);
        result.whole.push_back(false);
        const Tree& tree = baseTrunk.trees[item->baseTree];
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            auto record = seen.find({item->baseTree, tree.nodes[i].node});
            if (record == seen.end() || item->index[i] < 0) continue;
            MergeRecord moved = record->second;
            moved.tree = t;
            moved.node = trunk.trees[t].nodes[item->index[i]].node;
            moved.sinks.clear();
            result.seen[{t, moved.node}] = moved;
        }

        // Released loads by branch point, the lowest kept node above each
        std::map<int, Branch> branches;  // by base tree node
        std::set<std::string> placed;
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            const TreeNode& n = tree.nodes[i];
            if (n.sink >= 0 || n.mux >= 0) placed.insert(loadName(baseProblem, n));
            if ((n.sink < 0 && n.mux < 0) || !item->released[i] || item->relaid[i]) continue;
            std::string name = loadName(baseProblem, n);
            const ClockNet& clockNet = problem.nets[net];
            if (std::find(clockNet.loads.begin(), clockNet.loads.end(), name) == clockNet.loads.end()) continue;
            int at = n.parent;
            while ((item->released[at] && !item->relaid[at]) || item->skipped[at]) at = tree.nodes[at].parent;
            branches[at].loads.push_back(name);
        }
        // Loads that the base tree did not have join the nearest branch, or
        // the nearest kept node that carries no cell or load
        for (auto& name : problem.nets[net].loads) {
            if (placed.count(name)) continue;
            int sink = findLoadSink(problem, name);
            const Node* where = nullptr;
            if (sink >= 0) where = &graph.nodes[graph.sinkNodes[sink].front()];
            int best = -1;
            double nearest = 1e18;
            for (size_t i = 0; i < tree.nodes.size(); ++i) {
                if ((item->released[i] && !item->relaid[i]) || item->skipped[i] || i == 0) continue;
                const TreeNode& n = tree.nodes[i];
                if (!n.buffer.empty() || n.sink >= 0 || n.mux >= 0) continue;
                const Node& at = graph.nodes[item->mapped[i]];
                double d = where ? std::fabs(at.x - where->x) + std::fabs(at.y - where->y) : 0;
                if (branches.count(static_cast<int>(i))) d -= 1e6;
                if (d < nearest) {
                    nearest = d;
                    best = static_cast<int>(i);
                }
            }
            branches[best < 0 ? 0 : best].loads.push_back(name);
        }

        // What the kept loads below each branch point have behind it
        double slew = tree.sourceMux >= 0 ? 30 : baseProblem.inputSlew(baseProblem.nets[tree.net].driver);
        std::string pin = tree.sourceMux >= 0 ? baseProblem.muxes[tree.sourceMux].inputByClock.begin()->second : "";
        TreeTiming timing = base.time(tree, 0, 0, 0, slew, slew, pin);
        for (auto& entry : branches) {
            double sum = 0;
            int kept = 0;
            for (int load : loadsBelow(tree, entry.first)) {
                const TreeNode& n = tree.nodes[load];
                if (item->released[load] || n.sink < 0) continue;
                sum += timing.rise[load] + base.models.insertion[0][n.sink].delay(timing.riseSlew[load], true) -
                       timing.rise[entry.first];
                ++kept;
            }
            Branch& branch = entry.second;
            branch.need = kept ? sum / kept : 0;
            branch.lead = lead;
            branch.node = trunk.trees[t].nodes[item->index[entry.first]].node;

            // Kept plain nodes under the branch point's driver
            const Tree& laidTree = trunk.trees[t];
            auto driverAbove = [&](int i) {
                while (i > 0 && laidTree.nodes[i].buffer.empty()) i = laidTree.nodes[i].parent;
                return i;
            };
            const int driver = driverAbove(item->index[entry.first]);
            for (size_t i = 1; i < laidTree.nodes.size(); ++i) {
                const TreeNode& n = laidTree.nodes[i];
                if (!n.buffer.empty() || n.sink >= 0 || n.mux >= 0 || n.children.size() != 1) continue;
                if (!result.keptNodes.count({net, n.node}) || driverAbove(static_cast<int>(i)) != driver) continue;
                branch.joins.push_back(n.node);
            }
            const Node& at = graph.nodes[branch.node];
            log << "incremental: net " << netName << ": " << branch.loads.size() << " loads rebuilt below " << at.x << " "
                << at.y << ", " << branch.need << " ps behind the kept loads there\n";
            builder.addBranch(trunk, t, item->index[entry.first], branch, log);
            ++result.branches;
        }
        if (!branches.empty()) {
            std::vector<char> fixedNodes(trunk.trees[t].nodes.size(), 0);
            for (auto& node : trunk.trees[t].nodes) {
                size_t i = &node - trunk.trees[t].nodes.data();
                fixedNodes[i] = result.keptNodes.count({net, node.node}) ? 1 : 0;
            }
            builder.bufferAround(trunk, t, fixedNodes);
        }
    }
    return result;
}

Latencies latenciesByName(const Problem& problem, const Predictions& predictions) {
    Latencies latencies;
    for (auto& entry : predictions)
        latencies[problem.sinks[std::get<0>(entry.first)].name + " " + std::get<1>(entry.first) + " " +
                  problem.corners[std::get<2>(entry.first)]] = entry.second.rise;
    return latencies;
}

std::map<std::tuple<std::string, std::string, std::string>, std::pair<double, int>> keptMoves(
    const Problem& problem, const Transfer& transfer, const Latencies& baseModel, const Latencies& model) {
    std::map<std::tuple<std::string, std::string, std::string>, std::pair<double, int>> moved;
    for (auto& reach : problem.reaches) {
        if (transfer.releasedSinks.count(reach.sink)) continue;
        for (auto& corner : problem.corners) {
            std::string key = reach.sink + " " + reach.mode + " " + corner;
            auto a = baseModel.find(key), b = model.find(key);
            if (a == baseModel.end() || b == model.end()) continue;
            auto& sum = moved[{reach.clock, reach.mode, corner}];
            sum.first += b->second - a->second;
            ++sum.second;
        }
    }
    for (auto& entry : moved) entry.second.first /= entry.second.second;
    return moved;
}

std::vector<std::string> deltaRecords(const Problem& problem, const Problem& baseProblem, const WrittenSolution& base,
                                      const WrittenSolution& now, const Transfer& transfer, const Latencies& baseModel,
                                      const Latencies& model) {
    std::vector<std::string> lines;
    auto cellSite = [](const WrittenCell& cell) { return std::make_pair(nanometres(cell.x), nanometres(cell.y)); };

    // Sinks
    std::set<std::string> sinks;
    for (auto& sink : problem.sinks) sinks.insert(sink.name);
    for (auto& sink : baseProblem.sinks) sinks.insert(sink.name);
    for (auto& name : sinks) {
        auto released = transfer.releasedSinks.find(name);
        if (released == transfer.releasedSinks.end()) lines.push_back("delta sink kept " + name + " " + name);
        else
            lines.push_back("delta sink released " + (problem.sink(name) ? name : "-") + " " +
                            (baseProblem.sink(name) ? name : "-") + " " + released->second);
    }

    // Cells
    std::set<std::string> keptCells;
    for (auto& entry : base.cells) {
        const std::string& name = entry.first;
        auto found = now.cells.find(name);
        if (found != now.cells.end() && cellSite(found->second) == cellSite(entry.second)) {
            if (found->second.master == entry.second.master) {
                lines.push_back("delta cell kept " + name + " " + name);
                keptCells.insert(name);
            } else {
                lines.push_back("delta cell changed " + name + " " + name + " master " + entry.second.master + " to " +
                                found->second.master);
            }
            continue;
        }
        auto released = transfer.releasedCells.find(name);
        lines.push_back("delta cell removed - " + name + " " +
                        (released != transfer.releasedCells.end() ? released->second : "taken off by the balance"));
    }
    for (auto& entry : now.cells) {
        auto found = base.cells.find(entry.first);
        if (found != base.cells.end() && cellSite(found->second) == cellSite(entry.second)) continue;
        lines.push_back("delta cell added " + entry.first + " - " + entry.second.master + " at " + fixed(entry.second.x, 3) +
                        " " + fixed(entry.second.y, 3));
    }

    // Nets: a kept driver keeps its name, so a net is matched by name
    auto driverSite = [](const WrittenSolution& solution, const Problem& owner, const std::string& driver) {
        std::string instance = driver.substr(0, driver.find('/'));
        auto cell = solution.cells.find(instance);
        if (cell != solution.cells.end()) return std::make_pair(nanometres(cell->second.x), nanometres(cell->second.y));
        const Mux* mux = owner.mux(instance);
        if (mux) return std::make_pair(nanometres(mux->x), nanometres(mux->y));
        return std::make_pair(-1L, -1L);
    };
    double keptLength = 0, baseLength = 0;
    std::set<std::string> keptNets, grownNets;
    for (auto& entry : base.nets) {
        const std::string& name = entry.first;
        const WrittenNet& old = entry.second;
        baseLength += old.length;
        auto found = now.nets.find(name);
        bool sameDriver = found != now.nets.end() && found->second.driver == old.driver &&
                          driverSite(now, problem, found->second.driver) == driverSite(base, baseProblem, old.driver);
        if (!sameDriver) {
            auto released = transfer.releasedNets.find(name);
            lines.push_back("delta net removed - " + name + " " +
                            (released != transfer.releasedNets.end() ? released->second : "its driver was taken off"));
            continue;
        }
        const WrittenNet& net = found->second;
        std::vector<std::string> oldWires = old.wires, newWires = net.wires;
        std::sort(oldWires.begin(), oldWires.end());
        std::sort(newWires.begin(), newWires.end());
        bool sameLoads = net.loads == old.loads, sameWires = oldWires == newWires && net.vias == old.vias;
        if (sameLoads && sameWires) {
            lines.push_back("delta net kept " + name + " " + name);
            keptNets.insert(name);
            keptLength += old.length;
            continue;
        }
        std::string cause;
        if (!sameLoads) cause = "loads changed";
        if (!sameWires) cause += std::string(cause.empty() ? "" : ", ") + "wiring changed";
        lines.push_back("delta net changed " + name + " " + name + " " + cause);

        // A net that only gained a branch still carries its old loads
        bool grown = std::includes(net.vias.begin(), net.vias.end(), old.vias.begin(), old.vias.end()) &&
                     std::includes(net.loads.begin(), net.loads.end(), old.loads.begin(), old.loads.end());
        for (auto& wire : old.wires) {
            std::istringstream a(wire);
            std::string layer;
            double x0, y0, x1, y1;
            a >> layer >> x0 >> y0 >> x1 >> y1;
            bool covered = false;
            for (auto& other : net.wires) {
                std::istringstream b(other);
                std::string otherLayer;
                double u0, v0, u1, v1;
                b >> otherLayer >> u0 >> v0 >> u1 >> v1;
                if (otherLayer != layer) continue;
                bool vertical = std::fabs(x0 - x1) < 1e-6 && std::fabs(u0 - u1) < 1e-6 && std::fabs(x0 - u0) < 1e-6;
                bool horizontal = std::fabs(y0 - y1) < 1e-6 && std::fabs(v0 - v1) < 1e-6 && std::fabs(y0 - v0) < 1e-6;
                if (vertical)
                    covered = covered || (std::min(v0, v1) <= std::min(y0, y1) + 1e-6 && std::max(v0, v1) >= std::max(y0, y1) - 1e-6);
                if (horizontal)
                    covered = covered || (std::min(u0, u1) <= std::min(x0, x1) + 1e-6 && std::max(u0, u1) >= std::max(x0, x1) - 1e-6);
            }
            grown = grown && covered;
        }
        if (grown) grownNets.insert(name);
    }
    for (auto& entry : now.nets) {
        auto found = base.nets.find(entry.first);
        bool sameDriver = found != base.nets.end() && found->second.driver == entry.second.driver &&
                          driverSite(now, problem, entry.second.driver) == driverSite(base, baseProblem, found->second.driver);
        if (!sameDriver) lines.push_back("delta net added " + entry.first + " - driven by " + entry.second.driver);
    }

    // A sink's branch is untouched where it is kept and every net from its
    // driver up is kept, or only gained a branch
    std::map<std::string, std::string> netOfLoad;
    for (auto& entry : now.nets)
        for (auto& load : entry.second.loads) netOfLoad[load] = entry.first;
    int untouched = 0;
    for (auto& sink : problem.sinks) {
        if (transfer.releasedSinks.count(sink.name)) continue;
        bool clean = true;
        std::string load = sink.name;
        for (int depth = 0; depth < 1000 && clean; ++depth) {
            auto net = netOfLoad.find(load);
            if (net == netOfLoad.end()) break;
            clean = keptNets.count(net->second) || grownNets.count(net->second);
            const std::string& driver = now.nets.at(net->second).driver;
            std::string instance = driver.substr(0, driver.find('/'));
            auto cell = now.cells.find(instance);
            if (cell == now.cells.end()) break;
            const BufferCell* buffer = problem.buffer(cell->second.master);
            if (!buffer) break;
            load = instance + "/" + buffer->input;
        }
        untouched += clean;
    }
    lines.push_back("incremental cells " + std::to_string(keptCells.size()) + " " + std::to_string(base.cells.size()) +
                    " wire " + fixed(keptLength, 1) + " " + fixed(baseLength, 1) + " sinks " + std::to_string(untouched) +
                    " " + std::to_string(problem.sinks.size()));

    // Shift of the kept sinks per clock, mode and corner, where targets moved
    int changed = static_cast<int>(transfer.releasedSinks.size());
    for (auto& entry : keptMoves(problem, transfer, baseModel, model)) {
        double shift = entry.second.first;
        if (std::fabs(shift) <= 1.0) continue;
        lines.push_back("shift " + std::get<0>(entry.first) + " " + std::get<1>(entry.first) + " " + std::get<2>(entry.first) +
                        " " + fixed(shift, 2) + " mean of " + std::to_string(entry.second.second) +
                        " kept sinks, which follow the targets of " + std::to_string(changed) + " released sinks");
    }
    return lines;
}

}  // namespace dome
